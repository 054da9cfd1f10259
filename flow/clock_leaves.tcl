# After the tree: leaf nets whose sinks lie across an SRAM from their buffer

# The tree builder splits a gated net by sink count and ignores the SRAM strips, so a leaf buffer can
# end up in one channel with its registers in the next, and the routed leaf then runs around a
# 784 um strip (290 fF, 290 ps of slew at typical). We move such a buffer to its registers, or give
# the registers across the strip a buffer of their own when the leaf has sinks on both sides.
set block [ord::get_db_block]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}

proc segment_crosses {box x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  expr {$high_x > [$box xMin] && $low_x < [$box xMax] && $high_y > [$box yMin] && $low_y < [$box yMax]}
}

# Both L-shaped routes between the points pass through a macro.
proc blocked {x0 y0 x1 y1} {
  set first 0
  set second 0
  foreach box $::macro_boxes {
    if {[segment_crosses $box $x0 $y0 $x1 $y0] || [segment_crosses $box $x1 $y0 $x1 $y1]} {
      set first 1
    }
    if {[segment_crosses $box $x0 $y0 $x0 $y1] || [segment_crosses $box $x0 $y1 $x1 $y1]} {
      set second 1
    }
  }
  expr {$first && $second}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
set added 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf* [$buffer getName]]} {
    continue
  }
  set net [[$buffer findITerm X] getNet]
  lassign [centre $buffer] buffer_x buffer_y

  # register and gate sinks; the tree's own buffers and dummy loads stay as built
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clkbuf* [$sink getName]]
        || [string match clkload* [$sink getName]]} {
      continue
    }
    lassign [centre $sink] x y
    if {[blocked $buffer_x $buffer_y $x $y]} {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # far sinks in groups that see each other
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {[blocked $seed_x $seed_y $x $y]} {
        lappend rest $entry
      } else {
        lappend group $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]

    if {[llength $near] == 0 && [llength $far] == 0} {
      place_at $buffer $group_x $group_y
      incr moved
      continue
    }
    set leaf [odb::dbInst_create $block [$buffer getMaster] "clock_leaf_buffer_$added"]
    set leaf_net [odb::dbNet_create $block "clock_leaf_$added"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_at $leaf $group_x $group_y
    incr added
  }
}
puts "clock leaves across an SRAM: $moved buffers moved to their registers, $added buffers added"
