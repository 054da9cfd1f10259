# Before the tree: SRAM clock pins come off clk_core

# The tree builder would give the SRAMs a macro tree of their own and ignores latencies set on pins.
# post_cts.tcl hangs each clock pin on the built tree ahead of the registers instead.
source [file dirname [info script]]/sram_roles.tcl
set ::sram_clock_nets [dict create]
# Both clock pins come off: the macro clocks its BIST port from A_BIST_CLK while A_BIST_EN is high, and
# sign-off times test reads from A_CLK, so the two pins must share one net.
dict for {role inst} [sram_roles] {
  set net [[$inst findITerm A_CLK] getNet]
  dict set ::sram_clock_nets $role [$net getName]
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne $net} {
      utl::error FLW 903 "SRAM $role: $name is not on the net of A_CLK"
    }
    $pin disconnect
  }
}
puts "SRAM clocks off the tree: [dict keys $::sram_clock_nets]"
