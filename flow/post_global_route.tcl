# After global routing: one more round of repair on the final global routes, without strings of buffers

# The flow's repair is followed by placement legalization, antenna diodes and incremental reroutes,
# which can send a net around an SRAM strip it used to cross at its end. We repair once more on the
# routes as they now stand. The flow's setup repair strung up to 14 single-fanout rebuffer cells on a
# division path and then failed on it (-0.64 ns), so we take out every string of two or more such
# cells and finish with sizing, swaps and cloning only.
proc remove_rebuffer_strings {} {
  set strung {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set driver [$input_net getFirstOutput]
    set fed_by_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    set loads [lsearch -all -inline -not [lmap iterm [$output_net getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}
    }] ""]
    set feeds_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]}]
    if {$fed_by_rebuffer || $feeds_rebuffer} {
      lappend strung [$inst getName]
    }
  }
  puts "rebuffer strings: [llength $strung] cells removed"
  if {[llength $strung] > 0} {
    remove_buffers {*}[get_cells $strung]
  }
}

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
