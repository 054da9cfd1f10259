# After global placement: the memory-test anchors are released for legalization and cloning
set released 0
foreach name $::bist_anchors {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Memory-test anchors released: $released"
