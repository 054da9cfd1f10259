# Hand-off SDC of one mode at one corner, with every port budget resolved to numbers
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set root [pwd]
source [file dirname [info script]]/slacks.tcl

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set spef $::env(VIEWS_DIR)/pool_hmr_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# constraints as sign-off reads them; mode flow is the flow's own, with test_mode and scan_en free
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
source flow/pool_hmr.sdc
set_propagated_clock [all_clocks]
# A set_load that follows an arrival query is timed once the parasitics are read again.
if {[file exists $spef]} {
  read_spef $spef
}
port_group_slacks $::env(VIEWS_DIR)/logs/slacks_${mode}_$corner.original

# input edge rates from the specification's drivers, for the timing model
set file [open $::env(VIEWS_DIR)/logs/slews_${mode}_$corner.tsv w]
foreach port [all_inputs] {
  puts $file "[get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
}
close $file

# register clock arrivals
# The rising-edge arrival at each reference register, early and late, is what the timer adds to a
# budget given with -reference_pin; the resolved delays add the same numbers.
proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        dict set arrival $side $time
      }
    }
  }
  if {[dict size $arrival] != 2} {
    error "no rising arrival of $clock at $label"
  }
  dict set references $clock [list $label [dict get $arrival min] [dict get $arrival max]]
}

# insertion delay report
if {[info exists ::env(VIEWS_INSERTION)]} {
  set file [open $::env(VIEWS_INSERTION) w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [lmap {pin corners} $pins { lindex $corners 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [dict get $references $clock] label early late
    puts $file [join [list $clock $corner [llength $times] [ns [tcl::mathfunc::min {*}$times]] [ns $mean] \
      [ns [tcl::mathfunc::max {*}$times]] $label [ns $early] [ns $late]] \t]
  }
  close $file
}

# resolved SDC
# The SDC is run again in an interpreter of its own, in which every constraint command is written
# out with the comments above it. Object queries stay as text, and at_mean_arrival gives a marker
# that is replaced by the numbers above.
set calls {}
proc record {command words frame} {
  if {[dict get $frame type] ne "source"} {
    error "$command: no source line"
  }
  lappend ::calls [list $command $words [dict get $frame line]]
}
set reader [interp create]
interp alias $reader record {} record
$reader eval {
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
                   set_timing_derate set_case_analysis set_disable_timing set_driving_cell
                   set_input_transition set_load set_input_delay set_output_delay set_max_delay
                   set_min_delay set_false_path set_multicycle_path set_max_transition
                   set_max_fanout set_max_capacitance} {
    proc $command {args} "record $command \$args \[info frame -1\]"
  }
  proc query {command args} {
    return "\[[list $command {*}$args]\]"
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs
                   all_registers current_design} {
    interp alias {} $command {} query $command
  }
  rename source tcl_source
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "source $path: only the clock arrival procedures may be sourced"
    }
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin @mean:$clock]
  }
}
set sdc [file join $root flow/pool_hmr.sdc]
$reader eval [list tcl_source $sdc]
interp delete $reader

set file [open $sdc]
set lines [split [read $file] \n]
close $file

# The comments that go with a line: those right above it, and those that head its paragraph.
proc comments {line} {
  set above {}
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*#} [lindex $::lines $index]]} {
    set above [linsert $above 0 $index]
    incr index -1
  }
  while {$index >= 0 && [string trim [lindex $::lines $index]] ne ""} {
    incr index -1
  }
  set head {}
  incr index
  while {$index < $line - 1 && [regexp {^\s*#} [lindex $::lines $index]]} {
    lappend head $index
    incr index
  }
  return [lsort -integer -unique [concat $head $above]]
}

proc word {text} {
  if {[regexp {^\[.*\]$} $text] || [regexp {^-[a-z_]+$} $text]} {
    return $text
  }
  if {[string is double -strict $text] && ![string is integer -strict $text]} {
    return [format %.6g $text]
  }
  return [list $text]
}

# The timer takes the reference register's late arrival for -max and its early one for -min, on
# outputs as on inputs, so the resolved delays do the same.
proc resolve {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $words]
  }
  regexp {^@mean:(.*)$} [lindex $words $at+1] -> clock
  set words [lreplace $words $at $at+1]
  lassign [dict get $::references $clock] label early late
  set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set index [lsearch -regexp [lrange $words 0 end-1] {^-?[0-9.]+$}]
  set value [lindex $words $index]
  set words [lreplace $words $index $index]
  set resolved {}
  foreach side $sides {
    set arrival [sta::time_sta_ui [expr {$side eq "-max" ? $late : $early}]]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend resolved [concat [format %.4f $delay] [lrange $words 0 end-1] $side [lrange $words end end]]
  }
  return $resolved
}

set file [open $::env(VIEWS_CONSTRAINTS_OUT) w]
puts $file "# Pool-HMR constraints, mode $mode, $corner corner"
puts $file "# Written by scripts/views.sh from flow/pool_hmr.sdc and the routed database; reads with no other file."
puts $file ""
puts $file "# port budgets"
puts $file "# The specification counts each port budget from the mean clock arrival at the registers. The"
puts $file "# delays below are against the clock at the block's port: the budget plus the arrival at the"
puts $file "# register nearest the mean for inputs, minus it for outputs, late for -max and early for -min."
dict for {clock reference} $references {
  lassign $reference label early late
  puts $file "#   $clock: $label, [ns $early] ns early, [ns $late] ns late"
}
set written {}
foreach call $calls {
  lassign $call command words line
  foreach index [comments $line] {
    if {![dict exists $written $index]} {
      if {$index > 0 && [string trim [lindex $lines $index-1]] eq ""} {
        puts $file ""
      }
      puts $file [string trim [lindex $lines $index]]
      dict set written $index 1
    }
  }
  foreach words [resolve $command $words] {
    puts $file [join [concat $command [lmap text $words { word $text }]] " "]
  }
}
puts $file ""
puts $file "# built clock tree"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
