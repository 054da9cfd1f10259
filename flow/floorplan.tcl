# Scan flops first, then the frozen core and die

# Scan replacement must come before the power grid: on IHP it crashes once the grid exists.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
}
puts "Scan flops: $scan_flops, enables on scan_en"

# Cell area as the netlist will stand after the ABC buffers are removed, macros included.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline of release 1.2: the core was sized there from the mapped area at 52%, 1.6 wide to 1
# high, on whole sites and rows. Later cells fill it; they do not move the die, macros or pins.
set core_width 2125.92
set core_height 1330.56

# The margin keeps pin escapes clear of the rows; both are on the track grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
