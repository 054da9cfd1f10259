# Extracted parasitics of a routed database for the ECO, one SPEF a corner. Runs in a session of its
# own: extraction alters the wires in memory, so the database it has read must not be written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc

# The database carries the platform's 2 ohms a cut from its RC setup; extraction takes the
# technology LEF's cut resistances, as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
write_spef $nominal

# The rules are nominal. Sign-off takes 1.12 times their capacitance at the slow corner and 0.88
# times at the fast one, with the same resistance; the corner files differ from the nominal one only
# in the capacitance unit.
foreach {corner scale} {slow 1.12 fast 0.88} {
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
