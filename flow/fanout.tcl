# Register cloning on the placed netlist, before the scan chains are stitched.
# A flop is cloned when its placed fanout costs slack (more than the library's 8 sinks and a negative
# setup slack at Q), or when it drives more than 24 sinks whatever its slack. Sinks are counted through
# buffers; a buffer that alone feeds more sinks than one clone may drive is taken out, so its loads can
# be shared. Flops that drive asynchronous resets (the reset synchronizers) are left alone.

set block [ord::get_db_block]
set fanout_limit 24
set slack_fanout 8

proc is_buffer {inst} {
  return [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]
}

# Sinks behind one load pin, through buffers.
proc sink_count {iterm} {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return 1
  }
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr count [sink_count $load]
      }
    }
    incr count [llength [[$output getNet] getBTerms]]
  }
  return $count
}

proc drives_reset {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "RESET_B"} {
      return 1
    }
  }
  return 0
}

# Splits loads {iterm weight x y} by the median of the wider side until each group has at most limit sinks.
proc split_loads {loads limit} {
  set total 0
  foreach load $loads {
    incr total [lindex $load 1]
  }
  if {$total <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 2 : 3}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Takes out the buffers behind Q that alone feed more than limit sinks.
proc open_heavy_buffers {flop limit} {
  while {1} {
    set heavy {}
    foreach load [[[$flop findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]] && [sink_count $load] > $limit} {
        lappend heavy {*}[get_cells [[$load getInst] getName]]
      }
    }
    if {![llength $heavy]} {
      return
    }
    remove_buffers {*}$heavy
  }
}

# Loads of Q as {iterm sinks x y}.
proc load_units {flop} {
  set units {}
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend units [list $load [sink_count $load] $x $y]
    }
  }
  return $units
}

# candidates
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [drives_reset $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr sinks [sink_count $load]
    }
  }
  if {$sinks > $fanout_limit} {
    lappend candidates [list $inst $fanout_limit $sinks]
  } elseif {$sinks > $slack_fanout} {
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==Q"] slack_max]
    if {$slack < 0} {
      lappend candidates [list $inst $slack_fanout $sinks]
    }
  }
}

# Buffers come out before any clone is made: remove_buffers needs the netlist as the timer knows it.
foreach candidate $candidates {
  lassign $candidate inst limit sinks
  open_heavy_buffers $inst $limit
}

# Clones: each sits halfway between the original and the centre of its loads, which keeps both the
# new D branch and the Q net short.
set clones 0
set cloned_flops 0
foreach candidate $candidates {
  lassign $candidate inst limit sinks
  set groups [split_loads [load_units $inst] $limit]
  if {[llength $groups] < 2} {
    continue
  }
  incr cloned_flops
  set master [$inst getMaster]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_clone$index"
    set clone [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_q"]
    [$clone findITerm Q] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    lassign [$inst getLocation] home_x home_y
    $clone setLocation [expr {($home_x + $x / [llength $group]) / 2}] [expr {($home_y + $y / [llength $group]) / 2}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts [format "Fanout: %-50s %4d sinks, %d clones" [$inst getName] $sinks $index]
}
puts "Fanout: cloned $cloned_flops flops into $clones clones"

# the largest fanout left on a functional flop
set largest 0
set largest_flop ""
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {[$inst findITerm SCD] eq "NULL" || [$output getNet] eq "NULL" || [drives_reset [$output getNet]]} {
    continue
  }
  set sinks [llength [[$output getNet] getBTerms]]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr sinks [sink_count $load]
    }
  }
  if {$sinks > $largest} {
    set largest $sinks
    set largest_flop [$inst getName]
  }
}
puts "Fanout: largest left $largest sinks, at $largest_flop"
