# Endpoint slacks of a database on given parasitics, written as the ECO writes its own estimate
# (flow/eco.tcl, write_endpoints), for scripts/eco_correlation.py. The run record eco-correlation
# times a round's result on other parasitics with it: a merged SPEF from flow/spef_merge.py, or an
# extraction. Run inside the flow's environment:
#   ECO_INPUT=5_6_eco SPEF_SLOW=... SPEF_FAST=... MEASURE_OUT=... \
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk WORK_HOME=... run RUN_SCRIPT=.../scripts/eco_measure.tcl
# With MEASURE_PATHS set to a list of pins, their worst setup paths are written too (below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
# Port budgets count from the register that sign-off would pick on these parasitics, as the ECO of
# release 1.1 reads them; MEASURE_ROUTE_SDC=1 keeps the routing stage's SDC, as release 1.0's ECO did.
if {![info exists ::env(MEASURE_ROUTE_SDC)] || $::env(MEASURE_ROUTE_SDC) ne "1"} {
  set ::clock_tree_built 1
  source $::env(POOL_HMR_SDC)
}
set mode_pins [get_ports {test_mode scan_en}]
sta::redirect_file_begin $::env(MEASURE_OUT)
set_case_analysis 0 $mode_pins
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
  -scenes slow -digits 4
unset_case_analysis $mode_pins
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end \
  -scenes fast -digits 4
sta::redirect_file_end

# MEASURE_PATHS: pins whose worst setup path at the slow corner, with each stage's load and edge,
# goes to MEASURE_OUT.paths (function mode, as above)
if {[info exists ::env(MEASURE_PATHS)] && $::env(MEASURE_PATHS) ne ""} {
  set_case_analysis 0 $mode_pins
  sta::redirect_file_begin $::env(MEASURE_OUT).paths
  foreach pin $::env(MEASURE_PATHS) {
    report_checks -path_delay max -to [get_pins $pin] -scenes slow -fields {cap slew fanout} -digits 4 \
      -format full_clock_expanded
  }
  sta::redirect_file_end
}
