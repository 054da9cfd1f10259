# Clock-tree drivers over the fanout limit of 8, mended on the database of the last ECO round. The
# rounds' repairs leave clock nets to the tree, and the rounds' estimates need global routes that
# such an edit breaks (runs/release-1.5.rst), so this stage makes the copies alone, with no repair.
# Reads 5_6_eco.odb and writes 5_7_clock.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Clock-tree buffers over the fanout limit. Where a gated clock's sinks lie closer together than
# the tree's buffer distance, the tree builder places no buffer on the inner levels of its H-tree,
# and the root drives every leaf buffer (u_out.output_clock drove 16 in a layout of release 1.5).
proc clock_fanout_violators {} {
  set violators {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 8} {
      lappend violators [list $net $driver $loads]
    }
  }
  return $violators
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$sum_x / [llength $iterms] / double($dbu)}] [expr {$sum_y / [llength $iterms] / double($dbu)}]
}

# Each net over the limit keeps at most eight of its loads, split along the loads' longer extent,
# and copies of its driver on the same input net take the other groups, so the branch keeps its
# depth. The touched nets lose their wires and the tree's non-default rule, with which the
# incremental router stopped on congestion (GRT-0232) in the ECO rounds.
set dbu [$block getDbUnitsPerMicron]
set clock_split 0
foreach entry [clock_fanout_violators] {
  lassign $entry net driver loads
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centroid [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    set pa [lindex [[$a getInst] getLocation] $axis]
    set pb [lindex [[$b getInst] getLocation] $axis]
    expr {$pa < $pb ? -1 : $pa > $pb ? 1 : 0}
  }} $axis] $loads]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set first $size} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_copy_$clock_split]
    set copy_net [odb::dbNet_create $block eco_clock_copy_net_$clock_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centroid $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr clock_split
  }
  foreach touched_net [list $net $input_net] {
    $touched_net setNonDefaultRule NULL
    if {[$touched_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched_net getWire]
    }
  }
}
puts "clock copies: $clock_split driver copies"
if {[llength [clock_fanout_violators]] > 0} {
  error "clock copies: clock-tree nets still over fanout 8: [llength [clock_fanout_violators]]"
}
if {$clock_split == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_7_clock.odb
  exit
}

# Only the copies move into legal sites; the rest keep their places and wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_copy_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match eco_clock_copy_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_7_clock.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_clock_drc.rpt -verbose 1

# Rerouted nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_7_clock_drc.rpt -verbose 1
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "clock copies: [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_7_clock.odb
