# Logic netlist of a database, without cells that have no signal pin (fill, decap), as signoff writes it
read_db $::env(OWN_ODB)

set physical {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(OWN_NETLIST)
