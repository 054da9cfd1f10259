# Extracted parasitics of the routed database, for the ECO. Runs in a session of its own: extraction
# alters the wires in memory, so the database it has read must not be written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
