# Power grid: Metal1 rails, Metal5 straps, TopMetal1 stripes as the block's supply pins, no TopMetal2

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows in the gap between the SRAM columns have no other stripe above them, so one TopMetal1 pair
# is centred there; pdngen's offset is to the first stripe's centre, the pair's centre is 7 um on.
source [file dirname [info script]]/sram_roles.tcl
set roles [sram_roles]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_centre [expr {([[[dict get $roles HS0] getBBox] xMax] + [[[dict get $roles LS0] getBBox] xMin]) / 2.0 / $dbu}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set offset [expr {round(fmod($gap_centre - $core_x0 - 7.0, 75.6) * 100) / 100.0}]

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run along the rows, so each sits between two rails (offset 2.5 rows, pitch 14 rows):
# a strap over a rail would cut that rail off from TopMetal1 along its whole length.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 10.0 -pitch 75.6 -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
