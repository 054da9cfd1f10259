# SRAM strips: head buffers stacked in facing pairs in the west column, line SRAMs facing channel C in the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source [file dirname [info script]]/sram_roles.tcl
set strips [sram_roles]

# Orientation from the LEF: R0 leaves the signal pins on the edge where the master has them.
set master [[dict get $strips HS0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set pin_y {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend pin_y [[$mterm getBBox] yMin]
  }
}
if {[tcl::mathfunc::max {*}$pin_y] < [$master getHeight] / 2} {
  set pins_down R0
  set pins_up MX
} else {
  set pins_down MX
  set pins_up R0
}

# spacing: halos on edges without pins, channels between facing pin edges, gap between the columns
set edge_halo 20.0
set pin_halo 10.0
set channel 90.0
set gap 80.0
set site_width 0.48
set row_height 3.78

# Positions go to whole sites and rows, rounded away from the halo or channel that they bound.
proc snap {value origin step direction} {
  return [expr {$origin + [::tcl::mathfunc::$direction [expr {($value - $origin) / $step}]] * $step}]
}

# columns from the east edge; the west band takes what is left
set line_x [snap [expr {$core_x1 - $edge_halo - $sram_width}] $core_x0 $site_width floor]
set head_x [snap [expr {$line_x - $gap - $sram_width}] $core_x0 $site_width floor]
set west_band [expr {$head_x - $core_x0}]

# head column: HS0 on the south edge, HS3 on the north edge, channels A and B between facing pairs
set hs0_y [snap [expr {$core_y0 + $edge_halo}] $core_y0 $row_height ceil]
set hs1_y [snap [expr {$hs0_y + $sram_height + $channel}] $core_y0 $row_height ceil]
set hs3_y [snap [expr {$core_y1 - $edge_halo - $sram_height}] $core_y0 $row_height floor]
set hs2_y [snap [expr {$hs3_y - $channel - $sram_height}] $core_y0 $row_height floor]

# line column: LS0 level with HS1 and LS1 level with HS2, so channel C continues the centre band
set placement [dict create \
  HS0 [list $head_x $hs0_y $pins_up] \
  HS1 [list $head_x $hs1_y $pins_down] \
  HS2 [list $head_x $hs2_y $pins_up] \
  HS3 [list $head_x $hs3_y $pins_down] \
  LS0 [list $line_x $hs1_y $pins_up] \
  LS1 [list $line_x $hs2_y $pins_down]]

dict for {role where} $placement {
  lassign $where x y orient
  set inst [dict get $strips $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  # Halos as hard placement blockages: the pin edge keeps a narrower one so the channel holds logic.
  set box [$inst getBBox]
  set south [expr {$orient eq $pins_down ? $pin_halo : $edge_halo}]
  set north [expr {$orient eq $pins_up ? $pin_halo : $edge_halo}]
  set halo_x0 [expr {max([$core xMin], [$box xMin] - round($edge_halo * $dbu))}]
  set halo_y0 [expr {max([$core yMin], [$box yMin] - round($south * $dbu))}]
  set halo_x1 [expr {min([$core xMax], [$box xMax] + round($edge_halo * $dbu))}]
  set halo_y1 [expr {min([$core yMax], [$box yMax] + round($north * $dbu))}]
  odb::dbBlockage_create $block $halo_x0 $halo_y0 $halo_x1 $halo_y1 $inst
  puts [format "%s %-40s %s at (%.2f, %.2f)" $role [$inst getName] $orient $x $y]
}

# Rows stop 20 um beside a strip and 10 um above and below it, and the blockages clear the rest of each
# halo. Row slivers between a strip and the core edge go too: no supply stripe would reach them.
cut_rows -halo_width_x $edge_halo -halo_width_y $pin_halo -row_min_width 30

puts [format "West band %.1f um, centre band %.1f um, gap %.1f um" \
  $west_band [expr {$hs2_y - $hs1_y - $sram_height}] $gap]
if {$west_band < 300} {
  utl::warn FLW 903 "west band is only $west_band um"
}
