# Placed timing at the slow corner: slack, worst paths and the interpolation stage arrivals.
# Runs through the flow's "make run", which provides the stage variables.

set report $::env(REPORTS_DIR)/3_placed_timing.rpt

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc line {text} {
  upvar 1 report report
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}

close [open $report w]
line "Pool-HMR after global placement, slow corner (1.08 V, 125 C), estimated wires, ideal clocks"
line "scan flops, clock gates, 5% OCV and clock uncertainty included"
line ""

# slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing [sta::endpoint_violation_count max]
line [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $setup_wns $setup_tns $failing]
line [format "hold WNS %.3f ns (before clock tree and hold repair)" $hold_wns]
line ""

# interpolation stages: stage<N>_* registers, and the line SRAMs' write pins for stage 11
set arrivals {}
for {set stage 1} {$stage <= 11} {incr stage} {
  if {$stage < 11} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical "*stage${stage}_*"] \
      -filter "lib_pin_name==D"]
    set label "stage${stage}_*"
  } else {
    set srams [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*" u_lines*]
    set pins [get_pins -quiet -of_objects $srams -filter "name=~A_DIN* || name=~A_BM*"]
    set label "line SRAM A_DIN/A_BM"
  }
  if {![llength $pins]} {
    line [format "stage %2d  %-24s no registers found" $stage $label]
    continue
  }
  set worst {}
  set arrival -1e30
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set time [get_property [lindex [get_property $path_end points] end] arrival]
    if {$time > $arrival} {
      set arrival $time
      set worst [get_full_name [get_property $path_end endpoint]]
    }
  }
  dict set arrivals $stage $arrival
  line [format "stage %2d  %-24s %4d pins  worst arrival %6.3f ns  at %s" \
    $stage $label [llength $pins] $arrival $worst]
}
if {[dict size $arrivals] > 1} {
  set times [dict values $arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  line [format "stage spread %.3f ns against 2.08 ns (25%% of 8.33 ns): %s" $spread \
    [expr {$spread <= 2.08 ? "within" : "over"}]]
}
line ""

# worst paths: five endpoints and the worst path of each group
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format end
