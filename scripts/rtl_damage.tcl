# A damaged copy of the final database, to see sign-off's rtl check fail under the project's hold
# (runs/rtl-final.rst): DAMAGE gate turns the first NAND2 into a NOR2; DAMAGE scan makes one scan
# flip-flop take its scan input as data and its data as scan input, a fault that holding the scan
# multiplexers would hide if the hold named the wrong pin.
# DAMAGE_DB=<odb> DAMAGE=gate DAMAGE_OUT=<odb> openroad -exit -no_splash -no_init scripts/rtl_damage.tcl
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
if {$::env(DAMAGE) eq "gate"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
      set target $inst
      break
    }
  }
  puts "gate: [$target getName] sg13g2_nand2_1 -> sg13g2_nor2_1"
  $target swapMaster [$db findMaster sg13g2_nor2_1]
} elseif {$::env(DAMAGE) eq "scan"} {
  set target [$block findInst {u_interp.stage9_sum\[30\]$_DFF_P_}]
  set d [$target findITerm D]; set s [$target findITerm SCD]
  set dn [$d getNet]; set sn [$s getNet]
  $d disconnect; $s disconnect; $d connect $sn; $s connect $dn
  puts "scan: [$target getName] D on [$sn getName], SCD on [$dn getName]"
} else {
  error "rtl_damage: DAMAGE is gate or scan, not $::env(DAMAGE)"
}
write_db $::env(DAMAGE_OUT)
