# Extracted parasitics of a routed database for the ECO, one SPEF a corner. Runs in a session of its
# own: extraction alters the wires in memory, so the database it has read must not be written again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/parasitics.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc

set_tech_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
write_spef $nominal

# The corner files differ from the nominal one only in the capacitance unit.
foreach {corner scale} $::corner_capacitance {
  set input [open $nominal r]
  set output [open $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef w]
  while {[gets $input line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $output $line
  }
  close $input
  close $output
}
