# Parasitics and timing model of one corner; the session loads that corner alone
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# parasitics
# The kit's rules hold a single model, so both corners get the same nominal RC. A database before
# routing has no wires to extract and is timed with placement estimates.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX)
  write_spef $::env(VIEWS_DIR)/pool_hmr_$corner.spef
  read_spef $::env(VIEWS_DIR)/pool_hmr_$corner.spef
} else {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# constraints
# The SDC is read as the flow reads it, with test_mode and scan_en free, so the model keeps the
# arcs of both function and shift and the top can time either. The port budgets reference the
# built tree, which the SDC's at_mean_arrival procedure measures once clock_tree_built is set.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# write_timing_model adds source latency to every arc; the top gives its own.
set_clock_latency -source 0 [all_clocks]

# timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pool_hmr_$corner -cell_name pool_hmr $::env(VIEWS_DIR)/pool_hmr_$corner.lib

# supplies and footprint
# write_timing_model lists VDD and VSS as plain inputs, which the LEF has as supplies: we make them
# pg_pins at the library's nominal voltage, so that the views agree on the signal pins. Its area is
# that of the cells; the top places the whole footprint, so the model takes the die's.
set path $::env(VIEWS_DIR)/pool_hmr_$corner.lib
set file [open $path]
set text [read $file]
close $file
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
