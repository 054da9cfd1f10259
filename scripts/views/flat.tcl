# Flat timing of the block's netlist with its extracted parasitics and a hand-off SDC, in OpenSTA
source [file dirname [info script]]/slacks.tcl

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design pool_hmr
read_sdc $::env(VIEWS_CONSTRAINTS)
read_spef $::env(VIEWS_PARASITICS)
report_parasitic_annotation
port_group_slacks $::env(VIEWS_SLACKS)

# ports of the netlist
if {[info exists ::env(VIEWS_PORTS)]} {
  set file [open $::env(VIEWS_PORTS) w]
  foreach port [get_ports *] {
    puts $file [get_full_name $port]
  }
  close $file
}
