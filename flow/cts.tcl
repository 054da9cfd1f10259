# Before the tree: SRAM clock pins come off clk_core

# The tree builder would give the SRAMs a macro tree of their own and ignores latencies set on pins.
# post_cts.tcl hangs each clock pin on the built tree ahead of the registers instead.
source [file dirname [info script]]/sram_roles.tcl
set ::sram_clock_nets [dict create]
dict for {role inst} [sram_roles] {
  set pin [$inst findITerm A_CLK]
  dict set ::sram_clock_nets $role [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clocks off the tree: [dict keys $::sram_clock_nets]"
