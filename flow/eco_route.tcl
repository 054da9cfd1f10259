# One detailed-routing session of an ECO round (flow/eco.tcl runs it). Reads ECO_ROUTE_INPUT.odb,
# routes the nets listed in ECO_ROUTE_NETS with every other net held (ECO_ROUTE_HOLD 1) or with none
# held, and writes its result to ECO_ROUTE_RESULT: done (ECO_OUTPUT.odb written), blocked (routing
# violations, with the held nets named in them) or antenna (diodes added, ECO_OUTPUT_antenna_N.odb
# written, with the nets that gained one).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT).odb 5_route.sdc
set block [ord::get_db_block]
source $::env(ECO_ROUTE_NETS)
set session $::env(ECO_ROUTE_SESSION)

proc route_args {{end_iteration {}}} {
  set args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc_$::env(ECO_ROUTE_SESSION).rpt -verbose 1]
  if {$end_iteration ne ""} {
    lappend args -droute_end_iter $end_iteration
  } elseif {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return $args
}

# The detailed router's first pass works over the whole die and routes again any net it meets, not
# only those without wires: a round that added 15 cells and rewired 38 nets moved 174 other nets by
# more than 1 fF, which the round's estimate had taken as extracted (8.3 fF became 5.9 fF on one net
# of a path that the estimate then missed by 69 ps). Wire type FIXED and dont_touch do not stop it.
# So every net the round leaves alone is held while the router runs: its wire is taken off the net
# and kept aside, its shapes stand in as special wires (which the router never alters), and the net
# is marked special; afterwards the special wires go and the net takes its own wire back.
proc hold_wires {routed} {
  set held {}
  set shapes 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    # The router reads the guides of special nets too and stops on them (DRT-0218), so they are
    # kept aside with the wire; the next round's global routing starts from them.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held $net [list $wire $guides]
  }
  puts "ECO: [expr {[llength $held] / 2}] nets held, $shapes shapes"
  return $held
}

# The router keeps the pins' access points in the database and takes them up again in its next run.
# With nets held it crashed writing them back (odb::dbITerm::setAccessPoint) where a held net's pins
# kept those of the earlier routing, and with them cleared for held nets only, a net held in one run
# and routed in the next had none and its guides reached no pin (DRT-0218). All are cleared before
# each run, so that the router computes them afresh, as on a database read from DEF.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

proc release_wires {held} {
  foreach {net kept} $held {
    lassign $kept wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    # A new guide goes to the head of the net's list, and the router reads them in order.
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer box congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
  }
}

# net_pins as in flow/eco.tcl
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc write_result {text} {
  set file [open $::env(ECO_ROUTE_RESULT) w]
  puts $file $text
  close $file
}

set routed [dict create]
foreach name $::eco_route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  dict set routed $name $net
}
if {$::env(ECO_ROUTE_HOLD)} {
  set held [hold_wires $routed]
  clear_access_points
  detailed_route {*}[route_args $::env(ECO_ROUTE_END_ITERATION)]
  release_wires $held
} else {
  detailed_route {*}[route_args $::env(ECO_ROUTE_END_ITERATION)]
}

# Violations and the held nets named in them. Where a routed net cannot get past a held one, the
# router ends with a violation between the two, which no number of iterations clears.
set blocking {}
set violations 0
set file [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc_$session.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $routed $name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend blocking $name
        }
      }
    }
  }
}
close $file
set blocking [lsort -unique $blocking]
puts "ECO: routing session $session, [dict size $routed] nets routed, $violations violations,\
  [llength $blocking] held nets in them"
if {$violations > 0 && $::env(ECO_ROUTE_HOLD)} {
  write_result [list set ::eco_route_status blocked]\n[list set ::eco_route_blocking $blocking]
  exit
}

# Rerouted nets can break antenna rules again: repair puts diodes on them, and the next session
# routes the nets that gained a pin. Three repairs at most, as the routing stage allows.
if {$::env(ECO_ROUTE_ANTENNA_REPAIRS) < 3 && [check_antennas]} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  repair_antennas
  set repaired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      lappend repaired [$net getName]
    }
  }
  puts "ECO: antenna repair changed [llength $repaired] nets"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_antenna_$session.odb
  write_result [list set ::eco_route_status antenna]\n[list set ::eco_route_antenna $repaired]
  exit
}

# Every signal net with two pins or more must have a wire: a net that the router was never given
# has none, and the detailed router does not report it.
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
  error "ECO: [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
}
puts "ECO: every signal net has a wire"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc_$session.rpt \
  $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
write_result [list set ::eco_route_status done]
