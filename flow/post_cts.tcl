# After the tree: SRAM clocks ahead of the registers, port budgets from the tree, setup and hold repair

source [file dirname [info script]]/sram_roles.tcl
source [file dirname [info script]]/clock_leaves.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register latency on clk_core, slow corner
set latencies {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered -cells] -filter "lib_pin_name==CLK"] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set ::sram_clock_target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clk_core registers: %d, latency %.3f to %.3f ns, mean %.3f ns; SRAM target %.3f ns" \
  [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  $register_mean $::sram_clock_target]

# Tree nets that clk_core reaches through buffers only, each with room for one more load.
proc ungated {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk_core"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
        return 0
      }
      return [ungated [$input getNet]]
    }
  }
  return 0
}

set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![ungated $net]} {
    continue
  }
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend taps [list $net $arrival [$driver getInst]]
}
puts "clk_core tree nets with room for a tap: [llength $taps]"

# Each SRAM gets a buffer of the tree's kind beside its clock pin, fed from the tree net whose arrival
# brings the pin nearest the target. A few nets are tried, as the wire to the pin adds its own delay.
proc sram_arrival {inst} {
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
}

dict for {role inst} [sram_roles] {
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set below [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  set buffer_y [expr {$below ? [$box yMin] - round(12 * $dbu) : [$box yMax] + round(12 * $dbu)}]
  set master [[lindex [lindex $taps 0] 2] getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$role"]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "sram_clock_$role"]
  [$buffer findITerm X] connect $output
  $pin connect $output
  [$inst findITerm A_BIST_CLK] connect $output

  # first guess: the driver's arrival plus one buffer
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net arrival driver
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($dbu)}]
    list [expr {abs($arrival + 0.15 + 0.0001 * $distance - $::sram_clock_target)}] $net
  }]]
  set best {}
  foreach entry [lrange $ranked 0 3] {
    set net [lindex $entry 1]
    [$buffer findITerm A] connect $net
    set arrival [sram_arrival $inst]
    set error [expr {abs($arrival - $::sram_clock_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    [$buffer findITerm A] disconnect
    if {$error < 0.05} {
      break
    }
  }
  lassign $best error net arrival
  [$buffer findITerm A] connect $net
  set taps [lsearch -all -inline -not -index 0 $taps $net]
  puts [format "SRAM %s clock from %s: %.3f ns, %.3f ns ahead of the register mean" \
    $role [$net getName] $arrival [expr {$register_mean - $arrival}]]
}
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(POOL_HMR_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "after repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_tns
foreach role [dict keys [sram_roles]] {
  set inst [dict get [sram_roles] $role]
  puts [format "SRAM %s clock %.3f ns, %.3f ns ahead of the register mean" $role \
    [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] \
    [expr {$register_mean - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]]
}
