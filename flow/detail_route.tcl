# Before detailed routing: setup in function within reach

# Detailed routing takes most of the run, so it starts only from a global route whose functional
# setup is within 0.5 ns: on this kit the global-route estimate reads up to 0.6 ns worse than the
# extracted routes that the ECO repairs on. scan_en and test_mode are held at 0 as in mode func: the
# flow bounds their trees only to keep them short, and no sign-off mode times them.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
set route_setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports {scan_en test_mode}]
puts [format "global route: functional setup WNS %.3f ns" $route_setup_slack]
if {$route_setup_slack < -0.5} {
  utl::error FLW 921 "setup is [format %.3f $route_setup_slack] ns at global route; repair before detailed routing"
}
