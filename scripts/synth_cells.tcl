# Cell count and area of the synthesized netlist, with and without buffers, SRAMs apart.
# Runs through the flow's "make run".

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops [lsearch -all -inline [lmap register [all_registers -edge_triggered -cells] {get_property $register ref_name}] sg13g2_*]
set counts [dict create cells 0 buffers 0 gates 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  set cell [lindex [get_lib_cells [$master getName]] 0]
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    dict incr counts gates
  }
}

set file [open $::env(REPORTS_DIR)/synth_cells.rpt w]
foreach text [list \
  [format "standard cells %d, %.0f um2" [dict get $counts cells] [dict get $areas cells]] \
  [format "without buffers %d, %.0f um2 (%d buffers, %.0f um2)" \
    [expr {[dict get $counts cells] - [dict get $counts buffers]}] \
    [expr {[dict get $areas cells] - [dict get $areas buffers]}] \
    [dict get $counts buffers] [dict get $areas buffers]] \
  [format "flops %d, clock gates %d" [llength $flops] [dict get $counts gates]] \
  [format "SRAMs %d, %.0f um2" [dict get $counts macros] [dict get $areas macros]]] {
  puts $text
  puts $file $text
}
close $file
