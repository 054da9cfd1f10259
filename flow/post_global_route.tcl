# After global routing: one more round of repair on the final global routes

# The flow's repair is followed by placement legalization, antenna diodes and incremental reroutes,
# which can send a net around an SRAM strip it used to cross at its end. We repair once more on the
# routes as they now stand, so that detailed routing starts from them.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
