# The final database with every register clone folded into its original, for sign-off's rtl check:
# each clone's loads move to the original's output net and the clone is removed. A clone is made
# as an exact copy of its original (flow/fanout.tcl); hold buffers and the trees later reach the two
# through different buffers, so the check itself decides whether the folded netlist still matches.
# FOLD_DB=<odb> FOLD_OUT=<odb> openroad -exit -no_splash -no_init scripts/fold_clones.tcl
read_db $::env(FOLD_DB)
set block [ord::get_db_block]

set folded 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> name]} {
    continue
  }
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    error "fold_clones: [$inst getName] has no original $name"
  }
  set original_q [[$original findITerm Q] getNet]
  set clone_q [[$inst findITerm Q] getNet]
  foreach load [$clone_q getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $original_q
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_q
  incr folded
}
puts "fold_clones: $folded clones folded"
write_db $::env(FOLD_OUT)
