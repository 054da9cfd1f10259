# SRAM roles by instance path: u_buffer<h> holds head h's sort buffer (HS<h>), u_lines the two line
# SRAMs (LS0, LS1, by the index in their path)
proc sram_roles {} {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set path [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_buffer([0-3])[./]} $path -> head]} {
      dict set roles HS$head $inst
    } elseif {[regexp {^u_lines[./]} $path]} {
      dict set roles LS[lindex [regexp -all -inline {[0-9]+} $path] end] $inst
    } else {
      utl::error FLW 901 "SRAM $path has no place in the floorplan"
    }
  }
  if {[lsort [dict keys $roles]] ne {HS0 HS1 HS2 HS3 LS0 LS1}} {
    utl::error FLW 902 "expected SRAMs HS0 to HS3, LS0 and LS1, found [lsort [dict keys $roles]]"
  }
  return $roles
}
