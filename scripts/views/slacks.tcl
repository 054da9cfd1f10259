# Worst setup and hold slack of the paths from and to each port group, one line each:
# group direction side slack_ns, or "none" where no path is constrained
proc port_group_slacks {path} {
  set file [open $path w]
  foreach group {head* line_* apb_*} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $group] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } elseif {[get_property $port direction] eq "output"} {
        lappend outputs $port
      }
    }
    foreach {direction ports option} [list input $inputs -from output $outputs -to] {
      foreach side {max min} {
        set worst none
        if {[llength $ports]} {
          foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "none" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst ne "none"} {
          set worst [format %.4f $worst]
        }
        puts $file "[string trimright $group *] $direction [dict get {max setup min hold} $side] $worst"
      }
    }
  }
  close $file
}
