# After global routing: one more round of repair on the final global routes, without strings of buffers

# The flow's repair is followed by placement legalization, antenna diodes and incremental reroutes,
# which can send a net around an SRAM strip it used to cross at its end. We repair once more on the
# routes as they now stand. The flow's setup repair strung up to 14 single-fanout rebuffer cells on a
# division path and then failed on it (-0.64 ns), so we take out every string of two or more such
# cells and finish with sizing, swaps and cloning only.
source [file dirname [info script]]/rebuffer_strings.tcl

proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_design_helper
reroute_changes

remove_rebuffer_strings
reroute_changes

repair_timing_helper -skip_buffering
reroute_changes

report_worst_slack -max
report_worst_slack -min
