# Memory-test anchors, before global placement. Each pin register and BIST capture flop goes just
# outside its SRAM's pin-edge halo, under the pins it serves, and the controller's registers go in the
# gap between the SRAM columns at the height of the centre band. They are fixed while global placement
# pulls the compare and control logic to them, and released for legalization after it. Left alone,
# these registers drift towards the APB registers in the north east, and their nets crowd the narrow
# strips over and between the SRAMs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/sram_roles.tcl
set ::bist_anchors {}

proc anchor {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::bist_anchors [$inst getName]
}

# Pin registers are found by the BIST pins they drive, capture flops by name, since the read data also
# feeds the function's own capture registers.
proc bist_register {inst sram_pin} {
  if {[$inst findITerm SCD] eq "NULL"} {
    return 0
  }
  if {[string match A_BIST_* [[$sram_pin getMTerm] getName]]} {
    return 1
  }
  return [string match *u_bist_cmp* [string map {\\ {}} [$inst getName]]]
}

# pin registers and capture flops
set roles [sram_roles]
dict for {role sram} $roles {
  set box [$sram getBBox]
  set clock_y [[[$sram findITerm A_CLK] getBBox] yMin]
  set pins_up [expr {$clock_y > ([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {$pins_up ? [$box yMax] + round(15 * $dbu) : [$box yMin] - round(15 * $dbu)}]

  set served [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || ![bist_register $inst $iterm]} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        dict lappend served $inst $pin_x
      }
    }
  }
  dict for {inst xs} $served {
    anchor $inst [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] $row_y
  }
}
set edge_count [llength $::bist_anchors]

# controller registers: a column of three in the gap, centred on the centre band
set head_east [[[dict get $roles HS1] getBBox] xMax]
set line_west [[[dict get $roles LS0] getBBox] xMin]
set band_low [[[dict get $roles HS1] getBBox] yMax]
set band_high [[[dict get $roles HS2] getBBox] yMin]
set controller {}
foreach inst [$block getInsts] {
  if {[string match u_mem_bist.* [string map {\\ {}} [$inst getName]]] && [$inst findITerm SCD] ne "NULL"} {
    lappend controller $inst
  }
}
set pitch_x [expr {round(12 * $dbu)}]
set pitch_y [expr {round(3.78 * $dbu)}]
set rows [expr {([llength $controller] + 2) / 3}]
set x0 [expr {($head_east + $line_west) / 2 - $pitch_x}]
set y0 [expr {($band_low + $band_high) / 2 - $rows * $pitch_y / 2}]
set index 0
foreach inst $controller {
  anchor $inst [expr {$x0 + ($index % 3) * $pitch_x}] [expr {$y0 + ($index / 3) * $pitch_y}]
  incr index
}
puts "Memory-test anchors: $edge_count registers at the SRAM pin edges, [llength $controller] controller registers in the gap"
