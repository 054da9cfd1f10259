# Pins beside the logic they serve, spread along the SRAM strips that macros.tcl placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/sram_roles.tcl
set strip [dict map {role inst} [sram_roles] {$inst getBBox}]

proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Spreads the pins evenly between two points of one edge (DBU), in order, each on a track of its layer.
proc place_edge_pins {names side from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$side eq "north"} {
      set pitch [expr {round(0.48 * $dbu)}]
      set x [expr {round($along / $pitch) * $pitch / double($dbu)}]
      set y [expr {[$die yMax] / double($dbu) - 0.36}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.72}
    } else {
      set pitch [expr {round(0.42 * $dbu)}]
      set y [expr {round($along / $pitch) * $pitch / double($dbu)}]
      set x [expr {$side eq "west" ? 0.36 : [$die xMax] / double($dbu) - 0.36}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.2}
    }
    incr index
  }
}

# west: head h beside its strip, head 0 lowest
for {set head 0} {$head < 4} {incr head} {
  set box [dict get $strip HS$head]
  set names [concat [ports head${head}_tdata*] head${head}_tvalid head${head}_tlast head${head}_tready]
  place_edge_pins $names west [$box yMin] [$box yMax]
}

# east: the line stream across channel C, between LS0 and LS1
set names [concat [ports line_tdata*] line_tvalid line_tlast line_tready]
place_edge_pins $names east [[dict get $strip LS0] yMax] [[dict get $strip LS1] yMin]

# north over the gap between the columns, clk_core last so it stands where the trunk starts
set gap_x0 [[dict get $strip HS3] xMax]
set gap_x1 [[dict get $strip LS1] xMin]
set names [concat [ports scan_in*] test_mode scan_en [ports scan_out*] rst_core_n clk_core]
place_edge_pins $names north [expr {$gap_x0 - 150 * $dbu}] $gap_x1

# north over the east column: APB with its clock and reset
set box [dict get $strip LS1]
set names [concat pclk presetn apb_psel apb_penable apb_pwrite [ports apb_paddr*] [ports apb_pwdata*] \
  apb_pready apb_pslverr [ports apb_prdata*]]
place_edge_pins $names north [expr {[$box xMin] + 20 * $dbu}] [expr {[$box xMax] - 20 * $dbu}]

# Fixed, so later pin placement leaves them where the floorplan put them.
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
