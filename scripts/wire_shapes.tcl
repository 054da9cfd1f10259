# Wire shapes and global-routing guides of listed nets, one line each, for scripts/guide_coverage.py:
#   W|G <tab> net <tab> layer <tab> xmin <tab> ymin <tab> xmax <tab> ymax   (database units; vias left out)
#   M <tab> net   for a name that the database does not hold
# Usage: SHAPES_DB=x.odb SHAPES_NETS=list.txt SHAPES_OUT=out.tsv openroad -no_init -no_splash -exit wire_shapes.tcl
# Names in the list may be written with or without the database's escapes before brackets.
foreach name {SHAPES_DB SHAPES_NETS SHAPES_OUT} {
  if {![info exists ::env($name)]} {
    error "wire_shapes: $name not set"
  }
}
read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES_OUT) w]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set file [open $::env(SHAPES_NETS)]
set names [split [read $file] "\n"]
close $file
set found 0
set missing 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    puts $out "M\t$name"
    incr missing
    continue
  }
  incr found
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        puts $out "W\t$name\t[[$shape getTechLayer] getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "G\t$name\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $out
puts "wire_shapes: $found nets written, $missing not in the database"
