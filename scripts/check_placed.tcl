# Holds the placed database and the flow's settings to the floorplan and scan targets.
# Runs through the flow's "make run"; exits 1 when any check fails or cannot run.

set failures {}

proc check {name body} {
  upvar 1 failures failures
  if {[catch {uplevel 1 $body} result]} {
    lappend failures "$name: $result"
    puts "FAIL  $name: $result"
  } else {
    puts "ok    $name: $result"
  }
}

proc must {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source [file dirname [info script]]/../flow/sram_roles.tcl

# Warnings while the constraints are read mean a name that matches nothing.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Utilization at the start, from the floorplan before placement, measured as the outline was sized:
# the mapped cells after scan replacement and the SRAMs over the core. The tie cells that the flow adds,
# one for each tied pin, are shown apart.
check "utilization near 52%" {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
  set start_block [[$floorplan getChip] getBlock]
  set area 0
  set tie_area 0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* [$master getName]]} {
      set tie_area [expr {$tie_area + $cell_area}]
    } elseif {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + $cell_area}]
    }
  }
  set start_core [$start_block getCoreArea]
  set core_area [expr {double([$start_core dx]) * [$start_core dy]}]
  set utilization [expr {100 * $area / $core_area}]
  set with_ties [expr {100 * ($area + $tie_area) / $core_area}]
  odb::dbDatabase_destroy $floorplan
  set text [format "%.1f%% at the floorplan, %.1f%% with the tie cells" $utilization $with_ties]
  must {abs($utilization - 52) <= 2} $text
  set text
}

check "aspect near 1.6" {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  must {abs($aspect - 1.6) <= 0.05} [format "core %.1f x %.1f um, %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
  format "core %.1f x %.1f um, %.3f" [microns [$core dx]] [microns [$core dy]] $aspect
}

# The outline is frozen at release 1.2: later cells fill the core and move no edge.
check "frozen outline" {
  set want {die 0 0 2145.12 1353.24 core 9.6 11.34 2135.52 1341.9}
  set have [list die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}] \
    core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]]
  foreach a $want b $have {
    must {[string is double $a] ? abs($a - $b) < 0.001 : $a eq $b} "outline $have, frozen $want"
  }
  format "die 2145.12 x 1353.24 um, core 2125.92 x 1330.56 um at (9.6, 11.34)"
}

# SRAMs
set roles [sram_roles]

# The macro clocks its BIST port from A_BIST_CLK while A_BIST_EN is high, and test reads are timed
# from A_CLK, so both pins hang on one net: clk_core before the tree, the SRAM's own early net after it.
check "SRAM clock pins on one net" {
  foreach role [dict keys $roles] {
    set inst [dict get $roles $role]
    set clock [[$inst findITerm A_CLK] getNet]
    set bist_clock [[$inst findITerm A_BIST_CLK] getNet]
    must {$clock ne "NULL" && $bist_clock ne "NULL"} "$role has an open clock pin"
    must {$clock eq $bist_clock} "$role: A_CLK on [$clock getName], A_BIST_CLK on [$bist_clock getName]"
    must {![string match sram_clock_* [$clock getName]] || [$clock getName] eq "sram_clock_$role"} \
      "$role clocked from [$clock getName]"
  }
  format "A_CLK and A_BIST_CLK of all %d SRAMs on one net each" [dict size $roles]
}
set pins_up {}
foreach role [dict keys $roles] {
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins_up $role [expr {[tcl::mathfunc::min {*}$pin_y] > $middle}]
}

check "macros legal" {
  set grid [$tech getManufacturingGrid]
  set insts [dict values $roles]
  foreach inst $insts {
    set box [$inst getBBox]
    must {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
    must {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "[$inst getName] leaves the core"
    must {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "[$inst getName] is off the manufacturing grid"
    foreach other $insts {
      must {$other eq $inst || ![overlaps $box [$other getBBox]]} "[$inst getName] overlaps [$other getName]"
    }
  }
  format "%d SRAMs fixed, inside the core, on the %d nm grid, apart" [llength $insts] $grid
}

check "macro orientation" {
  foreach {role up} {HS0 1 HS1 0 HS2 1 HS3 0 LS0 1 LS1 0} {
    must {[dict get $pins_up $role] == $up} "$role has its pins [expr {$up ? "down" : "up"}]"
  }
  set box [dict map {role inst} $roles {$inst getBBox}]
  foreach {low high} {HS0 HS1 HS1 HS2 HS2 HS3 LS0 LS1} {
    must {[[dict get $box $low] yMax] < [[dict get $box $high] yMin]} "$low is not below $high"
  }
  must {[[dict get $box HS0] xMax] < [[dict get $box LS0] xMin]} "the head column is not west of the line column"
  set west [microns [expr {[[dict get $box HS0] xMin] - [$core xMin]}]]
  set gap [microns [expr {[[dict get $box LS0] xMin] - [[dict get $box HS0] xMax]}]]
  must {$west >= 300} "west band $west um"
  format "HS0, HS2, LS0 pins up; HS1, HS3, LS1 pins down; west band %.0f um, gap %.0f um" $west $gap
}

check "halos and keep-outs" {
  set kept 0
  foreach role [dict keys $roles] {
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    set halo {}
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq $inst} {
        set halo [$blockage getBBox]
      }
    }
    must {$halo ne ""} "$role has no halo"
    set up [dict get $pins_up $role]
    foreach {side depth want clipped} [list \
      west [expr {[$box xMin] - [$halo xMin]}] 20 [expr {[$halo xMin] == [$core xMin]}] \
      east [expr {[$halo xMax] - [$box xMax]}] 20 [expr {[$halo xMax] == [$core xMax]}] \
      south [expr {[$box yMin] - [$halo yMin]}] [expr {$up ? 20 : 10}] [expr {[$halo yMin] == [$core yMin]}] \
      north [expr {[$halo yMax] - [$box yMax]}] [expr {$up ? 10 : 20}] [expr {[$halo yMax] == [$core yMax]}]] {
      must {[microns $depth] >= $want || $clipped} "$role halo is [microns $depth] um on the $side"
    }
    set cut [list [expr {[$box xMin] - 20 * $dbu}] [expr {[$box yMin] - 10 * $dbu}] \
      [expr {[$box xMax] + 20 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]]
    foreach row [$block getRows] {
      set span [$row getBBox]
      must {[$span xMax] <= [lindex $cut 0] || [$span xMin] >= [lindex $cut 2]
        || [$span yMax] <= [lindex $cut 1] || [$span yMin] >= [lindex $cut 3]} "a row runs into the halo of $role"
    }
    incr kept
  }
  format "%d halos of 20 um, 10 um on the pin edge; rows cut back around every strip" $kept
}

# pins
check "pin sides and layers" {
  set strips [dict map {role inst} $roles {$inst getBBox}]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    must {[llength $pins] == 1} "$name has [llength $pins] pins"
    set pin [lindex $pins 0]
    must {[$pin getPlacementStatus] in {FIRM LOCKED}} "$name is not fixed"
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    must {$layer in {Metal2 Metal3 Metal4 Metal5}} "$name is on $layer"
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
      [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {[regexp {^head([0-3])_} $name -> head]} {
      set strip [dict get $strips HS$head]
      must {$side eq "west" && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} \
        "$name is not on the west edge beside HS$head"
    } elseif {[string match line_* $name]} {
      must {$side eq "east"} "$name is on the $side edge"
    } else {
      must {$side eq "north"} "$name is on the $side edge"
    }
    incr count
  }
  format "%d signal pins: head<h>_* west by head, line_* east, the rest north, Metal2 to Metal5" $count
}

# power grid
check "supply layers and connections" {
  set top_layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    must {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} "no supply net $net_name"
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend top_layers [[$shape getTechLayer] getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          must {[[$box getTechLayer] getName] eq "TopMetal1"} "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set top_layers [lsort -unique $top_layers]
  must {"TopMetal2" ni $top_layers} "supply shapes on TopMetal2"
  must {"TopMetal1" in $top_layers && "Metal5" in $top_layers && "Metal1" in $top_layers} "grid layers $top_layers"
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
          incr open
        }
      }
    }
  }
  must {$open == 0} "$open supply pins off VDD and VSS"
  foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
  }
  format "grid on %s, block pins on TopMetal1, every supply pin on VDD or VSS" [join $top_layers ", "]
}

check "routing layers" {
  must {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"} \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  set file [open $::env(PDN_TCL)]
  foreach text [split [read $file] "\n"] {
    must {[string match "#*" [string trim $text]] || ![string match *TopMetal2* $text]} "the grid script uses TopMetal2"
  }
  close $file
  format "signals Metal2 to Metal5, supply up to TopMetal1"
}

# scan
proc clock_of {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"]
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Loads of a net, looking through buffers.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
      lappend loads {*}[next_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
      if {[reaches_port [[$inst findITerm X] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# The driver of a net through buffers, as scan_chains.tcl looks for synchronizer first stages.
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return [lindex [$net getBTerms] 0]
}

check "scan chains" {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set seen 0
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "clk_core" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    must {$net ne "NULL"} "scan_in\[$chain\] is open"
    set length 0
    set last ""
    while {1} {
      set next {}
      set other {}
      foreach iterm [next_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        } else {
          lappend other $iterm
        }
      }
      if {![llength $next]} {
        break
      }
      must {[llength $next] == 1} "chain $chain forks after $length flops"
      set last [lindex $next 0]
      must {[clock_of $last] eq $want} "chain $chain reaches [$last getName] on [clock_of $last]"
      incr length
      set net [[$last findITerm Q] getNet]
    }
    must {$length > 0} "chain $chain is empty"
    set gates [lmap iterm $other {
      set gate [$iterm getInst]
      expr {[$gate findITerm X] ne "NULL" && [[$gate findITerm X] getNet] ne "NULL"
        && [reaches_port [[$gate findITerm X] getNet] "scan_out\[$chain\]"] ? $gate : [continue]}
    }]
    must {[llength $gates] == 1} "chain $chain does not reach scan_out\[$chain\]"
    set source [source_of [[$last findITerm D] getNet]]
    if {[string match *BTerm* $source]} {
      must {[$source getName] ni {rst_core_n presetn}} "chain $chain ends on the first stage [$last getName]"
    } elseif {$source ne ""} {
      set driver [$source getInst]
      must {![string match sg13g2_tie* [[$driver getMaster] getName]]
        && ([$driver findITerm CLK] eq "NULL" || [clock_of $driver] eq $want)} \
        "chain $chain ends on the first stage [$last getName]"
    }
    incr seen $length
    lappend lengths $length
  }
  must {$seen == $scan_flops} "$seen of $scan_flops scan flops on the chains"
  format "8 chains of %s flops, 0 to 6 on clk_core, 7 on pclk, all %d scan flops" [join $lengths /] $scan_flops
}

check "clock gates" {
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
  set wanted 0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr wanted
    }
  }
  odb::dbDatabase_destroy $synthesized
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set source [source_of [[$inst findITerm SCE] getNet]]
      must {[$inst isPlaced]} "[$inst getName] is not placed"
      must {[string match *BTerm* $source] && [$source getName] eq "scan_en"} "[$inst getName] is not opened by scan_en"
      incr placed
    }
  }
  must {$placed == $wanted && $wanted > 0} "$placed of $wanted sg13g2_slgcp_1 gates placed"
  format "all %d sg13g2_slgcp_1 gates of the netlist placed, each opened by scan_en" $placed
}

# timing constraints as the flow reads them
check "constraints" {
  must {![llength $::sdc_warnings]} [join $::sdc_warnings "; "]
  must {[check_setup -unconstrained_endpoints -no_clock -loops]} "check_setup reports problems"
  format "every name matches, no unconstrained endpoint, no unclocked register"
}

puts ""
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failed"
  exit 1
}
puts "check_placed: all passed"
