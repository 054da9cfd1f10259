# The block's views read as a chip reads them, around a stand-in top; VIEW_CHECK_STEP is layout or model
source [file dirname [info script]]/slacks.tcl
set views $::env(VIEW_CHECK_VIEWS)
set out $::env(VIEW_CHECK_OUT)

foreach lef $::env(VIEW_CHECK_KIT_LEFS) {
  read_lef $lef
}
read_lef $views/pool_hmr.lef

if {$::env(VIEW_CHECK_STEP) eq "layout"} {
  # both models, as corners of one session
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEW_CHECK_KIT_LIB_[string toupper $corner])
    read_liberty -corner $corner $views/pool_hmr_$corner.lib
  }
  read_verilog $out/pool_hmr_top.v
  link_design pool_hmr_top

  set facts [open $out/layout.tsv w]
  set master [[ord::get_db] findMaster pool_hmr]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $facts "size [format %.3f [expr {double([$master getWidth]) / $dbu}]] [format %.3f [expr {double([$master getHeight]) / $dbu}]]"
  foreach mterm [$master getMTerms] {
    puts $facts "lef_pin [$mterm getName] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $facts "lef_shape [$mterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $facts "obstruction [[$box getTechLayer] getName]"
  }

  # Liberty pins, bus members by bit
  foreach corner {slow fast} {
    set cell [get_lib_cells pool_hmr_$corner/pool_hmr]
    if {$cell eq ""} {
      error "pool_hmr_$corner.lib has no cell pool_hmr"
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          puts $facts "lib_pin $corner [[$members next] name]"
        }
        $members finish
      } else {
        puts $facts "lib_pin $corner [$port name]"
      }
    }
    $ports finish
  }

  # macro placed in a die with a margin of 50 um on each side, the core on the site grid
  set margin 50
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10.08 11.34 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
  place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
  set inst [[ord::get_db_block] findInst u_block]
  set box [$inst getBBox]
  puts $facts "placed [$inst getPlacementStatus] [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] [format %.3f [expr {double([$box xMax]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]]"
  close $facts
} else {
  # one corner's model under its hand-off SDC
  set corner $::env(VIEW_CHECK_CORNER)
  read_liberty $::env(VIEW_CHECK_KIT_LIB_[string toupper $corner])
  read_liberty $views/pool_hmr_$corner.lib
  read_verilog $out/pool_hmr_top.v
  link_design pool_hmr_top
  read_sdc $views/pool_hmr_func_$corner.sdc
  port_group_slacks $out/model_$corner.slacks
}
