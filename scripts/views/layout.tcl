# Layout views of the block: LEF abstract and netlists
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# abstract
# Every layer that the block uses is blocked over the whole die, so the top routes nothing through it;
# the supply pins are the TopMetal1 stripes, which pdngen made the block's pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pool_hmr.lef

# cells without a signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "physical cells left out of pool_hmr.v: [join $physical { }]"

# netlists
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/pool_hmr.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/pool_hmr_pg.v
