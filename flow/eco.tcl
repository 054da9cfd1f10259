# ECO round on a routed database: timing on extracted parasitics of each corner (extract.tcl),
# repair of what is left, incremental routing. Reads ECO_INPUT.odb and writes ECO_OUTPUT.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/parasitics.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_estimate_rc_by_corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill goes first: removing it after the parasitics are read leaves them invalid for repair
# (EST-0104), and the round ends with new fill anyway.
remove_fillers

# Extracted parasitics on the routed nets, over an estimate for the nets that repair creates or
# changes. A placement estimate draws those nets straight across the SRAM strips, which no vertical
# layer crosses (Metal4 is blocked by the SRAMs, Metal5 runs horizontally, TopMetal1 carries the
# supply), so they detour round the strip's end: one net estimated at 46 fF came out at 274 fF,
# with 1,238 um of wire for 250 um between its pins. The first round therefore estimates from
# global routes, which the router keeps up to date in the incremental session. Later rounds
# estimate by placement: their databases' guides no longer reach every pin of some nets, and repair
# stopped there (RSZ-0074).
global_route -start_incremental
estimate_parasitics -$::env(ECO_ESTIMATE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}

# Port budgets count from a register whose clock arrives at the mean (flow/pool_hmr.sdc), which
# sign-off picks again on the layout it times. The database's SDC keeps the register picked at the
# routing stage on estimated clock wires: on the release 1.0 layout the input line_tready then
# timed 53 ps better in the ECO than at sign-off. The SDC is read again on the extracted wires.
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(POOL_HMR_SDC)
}
read_constraints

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

# Slack of every setup endpoint at the slow corner and every hold endpoint at the fast one, so that
# the round's estimate can be set against the extraction that follows it and against sign-off
# (scripts/eco_correlation.py). Setup is taken as sign-off's function mode times it, with every
# scan mux on D and the reset synchronizers in the path; the flow's mode, with both pins free, adds
# paths that only mix the two modes. Hold stays in the flow's mode, which holds the hold paths of
# function and shift together.
proc write_endpoints {label} {
  set path $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_endpoints_$label.rpt
  set mode_pins [get_ports {test_mode scan_en}]
  sta::redirect_file_begin $path
  set_case_analysis 0 $mode_pins
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -scenes slow -digits 4
  unset_case_analysis $mode_pins
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -scenes fast -digits 4
  sta::redirect_file_end
}
write_endpoints start

# Signal nets over the library's fanout limit of 8, counted here because the timer counts antenna
# diodes as loads (sign-off sets them aside) and its own count crashes on this database. A long-wire
# buffer from repair takes every load of its net, 16 SRAM mask pins in one case.
proc fanout_violators {} {
  set violators {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || $driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[string match clkbuf* $driver_name] || [string match *clock* $driver_name]
        || [llength [get_property [get_pins -quiet $driver_name/[[$driver getMTerm] getName]] clocks]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 8} {
      lappend violators [list $net $loads]
    }
  }
  return $violators
}

# Register clock pins with slow edges at the slow corner (0.18 ns here is about 120 ps at typical,
# where sign-off allows 150): their leaf nets run far from the tree's buffer.
proc slow_clock_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name==CLK"] {
    if {[get_property $pin slew_max] > 0.18} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $leaves]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$sum_x / [llength $iterms] / double($dbu)}] [expr {$sum_y / [llength $iterms] / double($dbu)}]
}

# One lookup a pin: a list of escaped names in one get_pins finds only some of them.
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

set fanout_nets [fanout_violators]
set clock_leaves [slow_clock_leaves]
puts "ECO start: [llength $fanout_nets] nets over fanout 8, [llength $clock_leaves] clock leaves with slow edges"

set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [llength $fanout_nets] + [llength $clock_leaves]}]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $drv == 0} {
  puts "ECO: nothing to repair"
  write_endpoints end
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# Cells and the pins of every net before, to find the nets that need new wires. A net is judged by
# the set of its pins, not their count: a buffer put before one of its loads leaves the count as it
# was, with a pin in another place.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The edits are made inside the incremental global-routing session, so that the router takes every
# net they create or change. Nothing may join two nets there: where a buffer is taken out, the
# router joins the two nets' routes at the buffer's pins and stops with GRT-0703 when a pin lies
# inside a segment rather than at its end. Repair therefore removes no buffers (and leaves the
# rebuffer strings, which the routing stage has already taken out) and swaps no pins (a run of an
# earlier flow stopped with GRT-0703 just after a swap). Edits made before the session opens are
# worse: the router then gives none of the new nets a guide, and they stay unrouted.
if {$drv > 0} {
  repair_design_helper
}

# repair_design judges wires by their Steiner length, so a net that detours around an SRAM can stay
# over the slew or capacitance limit. A buffer at its driver's pin takes the wire instead. Where the
# miss is the slew at an SRAM input, the buffer goes beside that pin: in channel B one such net
# detoured 1,764 um round head SRAM 3 (1.27 kohm, 0.33 pF), and with a buffer at its driver the pin
# still saw 1.04 ns against 0.595 ns (runs/bist-5.rst), which no driver size mends.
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
  set site $driver
  set load [sta::sta_to_db_pin $pin]
  if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]
      && [llength [get_pins -of_objects $net -filter "direction==input"]] == 1} {
    set site $pin
  }
  set box [[sta::sta_to_db_pin $site] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
    -buffer_name eco_wire_buffer -net_name eco_wire
  dict set buffered [get_full_name $net] 1
}
puts "ECO: [dict size $buffered] long wires buffered at their drivers or SRAM pins"

# Loads over the fanout limit go to buffers of eight beside them, in order along the net.
set split 0
foreach entry [fanout_violators] {
  lassign $entry net loads
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_pins $group] -location [centroid $group] \
      -buffer_name eco_fanout_buffer -net_name eco_fanout
    incr split
  }
}
puts "ECO: $split fanout buffers"

# Registers of a slow clock leaf that lie more than 60 um from its buffer get a buffer of their own,
# one for each group within 60 um of each other.
set dbu [$block getDbUnitsPerMicron]
set leaf_buffers 0
foreach name [slow_clock_leaves] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  while {[llength $sinks] > 0} {
    lassign [centroid [lrange $sinks 0 0]] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $sinks {
      lassign [centroid [list $iterm]] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 60} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sinks $rest
    lassign [centroid $group] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 60} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pins $group] -location [list $x $y] \
      -buffer_name eco_clock_leaf_buffer -net_name eco_clock_leaf
    incr leaf_buffers
  }
}
puts "ECO: $leaf_buffers clock leaf buffers"

# Interpolation stage budget
# The specification holds every interpolation stage's worst arrival within 2.08 ns of the others'
# (stage balance), but repair sees only slack against the clock, so the paths into stage 5 kept four
# long-wire buffers and arrived at 10.09 ns against 7.37 ns at stage 7 (runs/bist-5.rst). For the
# repair alone, the D input of every stage register gets a budget of 6.8 ns from its launching
# clock pin, setup included. It is taken off before any slack is reported or estimated.
set stage_pins [get_pins -of_objects [get_cells "u_interp.stage*_*"] -filter "lib_pin_name==D"]
set_max_delay 6.8 -ignore_clock_latency -to $stage_pins

repair_timing_helper -skip_buffer_removal -skip_pin_swap
repair_timing_helper -skip_buffering -skip_buffer_removal -skip_pin_swap

unset_path_exceptions -setup -to $stage_pins

# Nets that gained or lost a pin or touch a new, resized or moved cell.
proc changed_nets {} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::pins_before $name]
        || [dict get $::pins_before $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  return $changed
}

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
set touched [changed_nets]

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

# The round's estimate: extracted parasitics for the nets that repair left alone, less their
# coupling to the changed nets, whose wires the round takes up, and the estimate for the changed
# nets (flow/spef_merge.py). With the old couplings kept, an unchanged net kept 51 fF of coupling to
# a net whose detour the round replaced by a 10 fF wire; on another path, an unchanged net of
# 8.3 fF extracted at 5.9 fF in the round's result with its own wire as it was, and the path came
# out 69 ps faster than estimated. A changed net that keeps its pins (its cells resized or moved)
# keeps its extracted wire, since the router joins the same pins again; the placement estimate
# of one such net, in the reset tree, had put a recovery check 221 ps better than sign-off. Nets
# that gained or lost pins take their global routes, made after the cells found their places, or
# the placement estimate where they have none. The estimate comes after every decision of the
# round and before its detailed routing, and changes nothing in the layout.
set changed_list $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_changed_nets.txt
set file [open $changed_list w]
puts $file [join [dict keys $touched] "\n"]
close $file
set rewired_list $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_rewired_nets.txt
set file [open $rewired_list w]
dict for {name net} $touched {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    puts $file $name
  }
}
close $file
# A net whose pins share one routing cell has no global route: it takes the placement estimate.
set estimate $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_estimate
estimate_parasitics -placement -spef_file ${estimate}_placement.spef
estimate_parasitics -global_routing -spef_file ${estimate}_global_routing.spef
foreach corner {slow fast} {
  set merged ${estimate}_merged_$corner.spef
  puts [exec python3 [file dirname [info script]]/spef_merge.py \
    $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef $changed_list $rewired_list $merged \
    ${estimate}_global_routing_$corner.spef ${estimate}_placement_$corner.spef]
  read_spef -corner $corner $merged
}
read_constraints
report_slack "estimate"
write_endpoints end

detailed_route {*}[route_args]

# Rerouted nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}[route_args]
}

# Every signal net with two pins or more must have a wire: a net that the router was never given
# has none, and the detailed router does not report it.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO: [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
}
puts "ECO: every signal net has a wire"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
