# Register cloning on the placed netlist, before the scan chains are stitched.
# A flop is cloned when its placed fanout costs slack (more than the library's 8 sinks and a negative
# setup slack at Q), or when it drives more than 23 sinks whatever its slack, which leaves room for the
# scan input that stitching adds (24 at most after routing). Sinks are counted through buffers and
# inverters. A cloned flop's buffer and inverter tree is taken apart: each clone drives its share of
# the true sinks directly, and its share of the inverted sinks through one inverter of its own.
# Flops that drive asynchronous resets (the reset synchronizers) are left alone.

set block [ord::get_db_block]
set fanout_limit 23
set slack_fanout 8

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc is_inverter {inst} {
  return [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_inverter]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Final loads of a net through buffers and inverters, as {iterm parity x y}; repeaters go to the
# global list ::fanout_tree so that they can be removed.
proc leaves {net parity} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend ::fanout_tree $inst
      lappend found {*}[leaves [output_net $inst] [expr {$parity ^ [is_inverter $inst]}]]
    } else {
      lassign [$inst getLocation] x y
      lappend found [list $load $parity $x $y]
    }
  }
  return $found
}

proc sink_total {net} {
  set ::fanout_tree {}
  return [expr {[llength [leaves $net 0]] + [llength [$net getBTerms]]}]
}

proc drives_reset {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "RESET_B"} {
      return 1
    }
  }
  return 0
}

# Splits loads {iterm parity x y} by the median of the wider side until each group has at most limit.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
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

proc centre {group} {
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 2]
    incr y [lindex $load 3]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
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
  set sinks [sink_total $net]
  if {$sinks > $fanout_limit} {
    lappend candidates [list $inst $fanout_limit $sinks]
  } elseif {$sinks > $slack_fanout} {
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==Q"] slack_max]
    if {$slack < 0} {
      lappend candidates [list $inst $slack_fanout $sinks]
    }
  }
}

# Clones: the original keeps the first group; every other group gets a clone. Each driver moves
# halfway between the original's place and its group's centre, and inverted sinks get an inverter at
# their group's centre. The old repeaters are then unused and removed; repair_design buffers the new
# nets where their length needs it.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]
set clones 0
set cloned_flops 0
foreach candidate $candidates {
  lassign $candidate inst limit sinks
  set ::fanout_tree {}
  set q_net [[$inst findITerm Q] getNet]
  set all [leaves $q_net 0]
  # in the order found: sorting the handles would order them by address, which varies from run to run
  set tree {}
  foreach repeater $::fanout_tree {
    if {$repeater ni $tree} {
      lappend tree $repeater
    }
  }
  set true_loads [lsearch -all -inline -index 1 $all 0]
  set inverted_loads [lsearch -all -inline -index 1 $all 1]
  set groups {}
  if {[llength $true_loads]} {
    foreach group [split_loads $true_loads $limit] {
      lappend groups [list 0 $group]
    }
  }
  if {[llength $inverted_loads]} {
    foreach group [split_loads $inverted_loads $limit] {
      lappend groups [list 1 $group]
    }
  }
  if {[llength $groups] < 2 && ![llength $tree]} {
    continue
  }
  incr cloned_flops
  set master [$inst getMaster]
  lassign [$inst getLocation] home_x home_y
  set index 0
  foreach entry $groups {
    lassign $entry inverted group
    lassign [centre $group] group_x group_y
    if {$index == 0} {
      set driver $inst
      set net $q_net
      $inst setLocation [expr {($home_x + $group_x) / 2}] [expr {($home_y + $group_y) / 2}]
    } else {
      set name "[$inst getName]_clone$index"
      set driver [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_q"]
      [$driver findITerm Q] connect $net
      $driver setLocation [expr {($home_x + $group_x) / 2}] [expr {($home_y + $group_y) / 2}]
      $driver setPlacementStatus PLACED
      incr clones
    }
    if {$inverted} {
      set inverter [odb::dbInst_create $block $inverter_master "[$inst getName]_fanout_inv$index"]
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "[$inst getName]_fanout_inv${index}_y"]
      [$inverter findITerm Y] connect $net
      $inverter setLocation $group_x $group_y
      $inverter setPlacementStatus PLACED
    }
    foreach load $group {
      set iterm [lindex $load 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    incr index
  }

  # the old repeaters now drive nothing
  foreach repeater $tree {
    set net [output_net $repeater]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "Fanout: %-50s %4d sinks, %d clones" [$inst getName] $sinks [expr {$index - 1}]]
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
  set sinks [sink_total [$output getNet]]
  if {$sinks > $largest} {
    set largest $sinks
    set largest_flop [$inst getName]
  }
}
puts "Fanout: largest left $largest sinks, at $largest_flop"
