# Worst arrival at each interpolation stage, slow corner, mode func, propagated clocks.
# Runs through the flow's "make run" with OWN_ODB, OWN_PARASITICS (a SPEF, "extract" or "placement") and OWN_OUT.

set check "stage balance"
set limit 2.08

proc fail {message} {
  puts "FAIL  $::check: $message"
  exit 1
}

if {[catch {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(OWN_ODB)
} message]} {
  fail "cannot load the design: $message"
}

# parasitics: signoff's SPEF of this layout, or our own extraction with the flow's rules
set parasitics $::env(OWN_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement, ideal clocks"
} else {
  if {$parasitics eq "extract"} {
    set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set parasitics $::env(OWN_OUT)/slow.spef
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      fail "extraction failed: $message"
    }
    write_spef $parasitics
    if {![file exists $parasitics]} {
      fail "extraction found no routed net: is the layout routed?"
    }
    set source "extracted with [file tail $rules], nominal RC"
  } else {
    set source "from $parasitics"
  }
  if {[catch {open $parasitics} file]} {
    fail "cannot read $parasitics"
  }
  set head [read $file 4000]
  close $file
  if {![regexp {\*DIVIDER\s+(\S)} $head -> divider]} {
    fail "$parasitics has no SPEF header"
  }
  if {[catch {exec grep -m1 -c {^\*D_NET} $parasitics}]} {
    fail "$parasitics holds no routed net: is the layout routed?"
  }
  sta::set_path_divider $divider
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }
  sta::set_path_divider /
}

# mode func as signoff reads it; port budgets then count from the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$parasitics ne "placement"}]
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "cannot read the constraints: $message"
}
# Before the tree is built a propagated clock would carry the whole unbuffered net.
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

# Every net with a load must carry parasitics, or the arrivals are partly guesses. Unused inputs, unread
# SRAM outputs and the tree builder's dummy loads drive nothing and need none.
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    fail "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach name [lrange $annotation 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net {}
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
    }
    if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics in $parasitics, e.g. [lindex $loaded 0]"
  }
}

proc stage_pins {stage} {
  if {$stage < 11} {
    return [get_pins -quiet -of_objects [get_cells -quiet "u_interp.stage${stage}_*"] -filter "lib_pin_name==D"]
  }
  set srams [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" u_lines*]
  return [get_pins -quiet -of_objects $srams -filter "lib_pin_name=~A_DIN* || lib_pin_name=~A_BM*"]
}

set arrivals {}
for {set stage 1} {$stage <= 11} {incr stage} {
  set pins [stage_pins $stage]
  if {![llength $pins]} {
    fail "no pins found for stage $stage"
  }
  set worst -1e30
  set worst_pin ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_max_$edge]
      if {$time ne "" && $time > $worst} {
        set worst $time
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst_pin eq ""} {
    fail "stage $stage has no arrival at its [llength $pins] pins"
  }
  dict set arrivals $stage $worst
  puts [format "      stage %2d  %4d pins  worst arrival %6.3f ns  at %s" $stage [llength $pins] $worst $worst_pin]
}

set times [dict values $arrivals]
set fullest [tcl::mathfunc::max {*}$times]
set emptiest [tcl::mathfunc::min {*}$times]
set spread [expr {$fullest - $emptiest}]
set result [format "spread %.3f ns between stage %s (%.3f ns) and stage %s (%.3f ns), limit %.2f ns; parasitics %s" \
  $spread [lindex [lmap {stage time} $arrivals {expr {$time == $fullest ? $stage : [continue]}}] 0] $fullest \
  [lindex [lmap {stage time} $arrivals {expr {$time == $emptiest ? $stage : [continue]}}] 0] $emptiest $limit $source]
if {$spread > $limit} {
  fail $result
}
puts "pass  $check: $result"
