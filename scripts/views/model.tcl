# Timing model of one corner; the session loads that corner alone
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set spef $::env(VIEWS_DIR)/pool_hmr_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# constraints
# The flow's constraints with test_mode and scan_en free, so the model keeps the arcs of both
# function and shift and the top can time either. Budgets play no part: write_timing_model sets
# its own port delays, and every input here starts at its clock's edge.
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
# write_timing_model adds source latency to every arc; the top gives its own.
set_clock_latency -source 0 [all_clocks]

# Each input takes the edge rate that the specification's driver gives it in sign-off's timing,
# and no driver: the model's arcs do not depend on the input edge, and the top adds its own
# driver's delay to the pin's capacitance.
set file [open $::env(VIEWS_SLEWS)]
while {[gets $file line] >= 0} {
  lassign $line port rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}
close $file
if {[file exists $spef]} {
  read_spef $spef
}

# timing model
set path $::env(VIEWS_DIR)/pool_hmr_$corner.lib
write_timing_model -library_name pool_hmr_$corner -cell_name pool_hmr $path

# derated checks
# write_timing_model sets the derates aside, so its setup and hold values have the data and the
# clock at nominal delay, and a top would never see the 5% on-chip variation inside the block
# (up to 0.26 ns at slow). We recompute each value as write_timing_model does, with the derates:
# late data and early clock for setup, the reverse for hold, worst over the input's endpoints.
proc check_value {port rise_fall clock type} {
  regexp {^(setup|hold)_(rising|falling)$} $type -> check edge
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${rise_fall}_from [get_ports $port] -[string map {rising rise falling fall} $edge]_to [get_clocks $clock] \
                 -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set value [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [format %.5f [sta::time_sta_ui $worst]]
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] [get_name $clock]
  }
}
set file [open $path]
set lines [split [read $file] \n]
close $file
set pin ""
set changed 0
set kept 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rise_fall] && [regexp {^(setup|hold)_} $type]} {
    set next [lindex $lines $index+1]
    if {![regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $next -> before nominal after]} {
      error "pool_hmr_$corner.lib: no scalar value after line $index"
    }
    set value [check_value $pin $rise_fall [dict get $clocks $related] $type]
    if {$value eq ""} {
      incr kept
    } else {
      lset lines $index+1 "$before$value$after"
      incr changed
    }
  }
}
puts "derated checks: $changed values recomputed, $kept kept at nominal (no register check behind them)"
set text [join $lines \n]

# supplies and footprint
# write_timing_model lists VDD and VSS as plain inputs, which the LEF has as supplies: we make them
# pg_pins at the library's nominal voltage, so that the views agree on the signal pins. Its area is
# that of the cells; the top places the whole footprint, so the model takes the die's.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set edits [list \
  {(\n\s*area\s*:\s*)[0-9.]+\s*;?\n} "\\1$area;\n" \
  {(library_features\(report_delay_calculation\);\n)} "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" \
  {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : VDD;\n    }" \
  {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    }"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "pool_hmr_$corner.lib: no match for $pattern"
  }
}
set file [open $path w]
puts -nonewline $file $text
close $file
