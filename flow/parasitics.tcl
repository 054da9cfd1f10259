# Wire and cut RC of sign-off's extraction, for the ECO's extraction and estimates

# cut resistances of the technology LEF in ohms
# The platform's RC setup gives the database 2 ohms a cut; sign-off's extraction takes these.
set ::cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# capacitance scale of each corner
# The kit's extraction rules are nominal. Sign-off takes 1.12 times their capacitance at the slow
# corner and 0.88 times at the fast one, with the same resistance.
set ::corner_capacitance {slow 1.12 fast 0.88}

proc set_tech_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Estimates for each corner: the platform's layer and wire RC with each corner's capacitance
# scale, and the cut resistances that extraction uses.
proc set_estimate_rc_by_corner {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set layers 0
  foreach {corner scale} $::corner_capacitance {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        incr layers
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind res cap]} {
        set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
    }
    foreach {layer ohms} $::cut_resistance {
      if {$layer ne "Cont"} {
        set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
  if {$layers == 0} {
    error "no layer RC read from $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
