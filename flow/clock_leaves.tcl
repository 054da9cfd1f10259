# After the tree: leaf nets whose sinks lie across an SRAM from their buffer

# The tree builder splits a gated net by sink count and ignores the SRAM strips, so a leaf buffer can
# end up in one channel with its registers in the next, and the routed leaf then runs around a
# 784 um strip (290 fF, 290 ps of slew at typical). The registers across a strip get a buffer of
# their own beside them; the leaf buffer keeps its place, so its parent net keeps the tree's balance.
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

# Wire added to the shorter way round a macro that both L-shaped routes between the points cross
proc detour {x0 y0 x1 y1} {
  set longest 0
  foreach box $::macro_boxes {
    set first [expr {[segment_crosses $box $x0 $y0 $x1 $y0] || [segment_crosses $box $x1 $y0 $x1 $y1]}]
    set second [expr {[segment_crosses $box $x0 $y0 $x0 $y1] || [segment_crosses $box $x0 $y1 $x1 $y1]}]
    if {!($first && $second)} {
      continue
    }
    if {min($y0, $y1) <= [$box yMin] && max($y0, $y1) >= [$box yMax]} {
      set extra [expr {2 * min(min($x0, $x1) - [$box xMin], [$box xMax] - max($x0, $x1))}]
    } else {
      set extra [expr {2 * min(min($y0, $y1) - [$box yMin], [$box yMax] - max($y0, $y1))}]
    }
    set longest [expr {max($longest, $extra)}]
  }
  return $longest
}

# Sinks whose leaf wire would run more than this around a strip get their own buffer.
set ::detour_limit [expr {150 * [$block getDbUnitsPerMicron]}]
proc blocked {x0 y0 x1 y1} {
  expr {[detour $x0 $y0 $x1 $y1] > $::detour_limit}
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
puts "clock leaves across an SRAM: $added buffers added beside their registers"
