# Routed layers of a database: signal and clock wires no higher than Metal5, supply up to TopMetal1
# Run with OWN_ODB set; prints one pass or FAIL line.

set check "routed layers"
if {[catch {read_db $::env(OWN_ODB)} message]} {
  puts "FAIL  $check: cannot read $::env(OWN_ODB): $message"
  exit 1
}
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set supply_top [[$tech findLayer TopMetal1] getRoutingLevel]

proc level {layer} {
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# signal nets, decoded segment by segment; a via counts by its top layer
set decoder [odb::dbWireDecoder]
set routed 0
set high {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set top 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set top [expr {max($top, [level [$decoder getLayer]])}]
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [level [[$decoder getTechVia] getTopLayer]])}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set top [expr {max($top, [level [[$decoder getVia] getTopLayer]])}]
    }
  }
  if {$top > $signal_top} {
    lappend high [$net getName]
  }
}

# supply nets: special wires and their vias
set supply_layers {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend supply_layers [[$via getTopLayer] getName]
      } else {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_high [lmap name $supply_layers {expr {[level [$tech findLayer $name]] > $supply_top ? $name : [continue]}}]

set problems {}
if {!$routed} {
  lappend problems "no signal net is routed"
}
if {[llength $high]} {
  lappend problems "[llength $high] signal nets reach above Metal5, e.g. [join [lrange $high 0 2] {, }]"
}
if {"TopMetal1" ni $supply_layers} {
  lappend problems "no supply shape on TopMetal1"
}
if {[llength $supply_high]} {
  lappend problems "supply shapes on [join $supply_high {, }]"
}
if {[llength $problems]} {
  puts "FAIL  $check: [join $problems {; }]"
  exit 1
}
puts "pass  $check: $routed signal nets routed no higher than Metal5; supply on [join $supply_layers {, }]"
