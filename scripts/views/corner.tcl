# Parasitics of one corner
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_ODB)

# parasitics
# Extracted as sign-off extracts: the cuts take the technology LEF's resistances (the database
# carries the platform's 2 ohms a cut from its RC setup), and the nominal rules are scaled in
# capacitance at each corner, by 1.12 at slow and 0.88 at fast. Only the wires in memory change.
set tech [ord::get_db_tech]
set file [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cuts 0
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "cut $layer: $ohms ohm"
    incr cuts
    set cut 0
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $file
if {$cuts < 7} {
  error "$::env(VIEWS_TECH_LEF): $cuts cut layers with a resistance, 7 expected"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
set nominal $::env(VIEWS_DIR)/logs/pool_hmr_nominal_$corner.spef
write_spef $nominal

# The corner's file differs from the nominal one only in the capacitance unit.
set spef $::env(VIEWS_DIR)/pool_hmr_$corner.spef
set input [open $nominal]
set output [open $spef w]
set units 0
while {[gets $input line] >= 0} {
  if {[string match "\*C_UNIT *" $line]} {
    set line "*C_UNIT $::env(VIEWS_CAP_SCALE) PF"
    incr units
  }
  puts $output $line
}
close $input
close $output
file delete $nominal
if {$units != 1} {
  error "$nominal: $units capacitance units"
}
