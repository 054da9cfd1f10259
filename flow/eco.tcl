# ECO round on a routed database: timing on extracted parasitics of each corner (extract.tcl),
# repair of what is left, incremental routing. Reads ECO_INPUT.odb and writes ECO_OUTPUT.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics on the routed nets. The placement estimate underneath serves the nets that
# repair creates or changes; without it they would have no wire at all and look fast.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}

proc report_slack {label} {
  foreach scene {slow fast} {
    puts [format "ECO %s, %s corner: setup %.3f ns, hold %.3f ns" $label $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  }
  report_tns
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc route_args {} {
  set args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return $args
}

report_slack "start"

# Fanout is left out: antenna diodes count as loads there, sign-off sets them aside, and its count
# crashes the timer on this database.
set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $drv == 0} {
  puts "ECO: nothing to repair"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# cells and pin counts before, to find the nets that need new wires
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
if {$drv > 0} {
  repair_design_helper
}

# repair_design judges wires by their Steiner length, so a net that detours around an SRAM can stay
# over the slew or capacitance limit. A buffer at its driver's pin takes the wire instead.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set buffered [dict create]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_property $pin clocks]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq "" || [dict exists $buffered [get_full_name $net]]} {
    continue
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
    -buffer_name eco_wire_buffer -net_name eco_wire
  dict set buffered [get_full_name $net] 1
}
puts "ECO: [dict size $buffered] long wires buffered at their drivers"

repair_timing_helper
source [file dirname [info script]]/rebuffer_strings.tcl
remove_rebuffer_strings
repair_timing_helper -skip_buffering
report_slack "after repair"

# Only new and resized cells move; the rest keep their places and wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New wires for every net that gained or lost a pin or touches a new, resized or moved cell.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $touched] nets touched, $rewired wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt
detailed_route {*}[route_args]

# Rerouted nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}[route_args]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
