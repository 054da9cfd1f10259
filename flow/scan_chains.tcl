# Scan chains by location: chains 0 to 6 share the clk_core flops, chain 7 takes the pclk flops.
# Each chain runs from scan_in[i] through SCD and Q to an AND with scan_en that drives scan_out[i],
# so scan_out stays low in function as the RTL has it.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc clock_of {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"]
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# The cell that drives a net, looking back through buffers: an iterm, a port's bterm or nothing.
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {[get_property $cell is_buffer]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return [lindex [$net getBTerms] 0]
}

# A synchronizer's first stage samples a constant, an asynchronous reset pin or another clock's flop.
# No chain may end on one.
proc first_stage {inst clock} {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  if {[string match *BTerm* $source]} {
    return [expr {[$source getName] in {rst_core_n presetn}}]
  }
  set driver [$source getInst]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  return [expr {[$driver findITerm CLK] ne "NULL" && [clock_of $driver] ne $clock}]
}

# Serpentine order over bands of four rows, from the north edge down.
proc serpentine {insts} {
  set band [expr {round(4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    $output connect $net
  }
  return $net
}

# flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq "clk_core"} {
    lappend core_flops $inst
  } elseif {$clock eq "pclk"} {
    lappend apb_flops $inst
  } else {
    utl::error FLW 911 "flop [$inst getName] is clocked by '$clock', not clk_core or pclk"
  }
}

# chains 0 to 6 cut the clk_core order in equal parts
set chains {}
set ordered [serpentine $core_flops]
set count [llength $ordered]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [list $chain clk_core [lrange $ordered $first $last]]
}
lappend chains [list 7 pclk [serpentine $apb_flops]]

# stitching
foreach entry $chains {
  lassign $entry chain clock flops

  # A chain must not end on a first stage: the nearest other flop moves to the end.
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $clock]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 912 "chain $chain has only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # scan_out[i]: the tie that the RTL left on the port, behind any port buffer, gives way to the gate
  set net [port_net "scan_out\[$chain\]"]
  set source [source_of $net]
  if {$source eq "" || [string match *BTerm* $source]
      || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    utl::error FLW 913 "scan_out\[$chain\] is not tied low"
  }
  set net [$source getNet]
  $source disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $net
  set box [[lindex $flops end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  puts [format "Scan chain %d (%s): %d flops, %s to %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Port buffers on the test pins
# The flow's port buffering runs before the chains exist and skips pins held by case analysis, so
# each test pin gets its buffer here, beside the pin.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name] && $name ne "test_mode"} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set cell [lindex [get_lib_cells [[[[lindex $loads 0] getInst] getMaster] getName]] 0]
      set buffered [get_property $cell is_buffer]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
      set buffered [expr {[get_property $cell is_buffer] && [llength [$net getITerms]] == 1}]
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name scan_port_buffer -net_name scan_port
  puts "port buffer on $name"
}
