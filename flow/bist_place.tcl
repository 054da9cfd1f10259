# Memory-test registers beside their SRAM's pin edge. The pin registers of each compare unit and its
# capture flops on the read data are placed just outside the pin-edge halo, under the pins they serve:
# left to global placement, they drift towards the controller and their nets cross the SRAM strips,
# which have almost no vertical tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0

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

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set clock_y [[[$sram findITerm A_CLK] getBBox] yMin]
  set pins_up [expr {$clock_y > ([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {$pins_up ? [$box yMax] + round(15 * $dbu) : [$box yMin] - round(15 * $dbu)}]

  # pin x positions of each register, by the SRAM pins its output drives or its input reads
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
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "BIST registers beside their SRAM pins: $moved"
