# Strings of single-fanout rebuffer cells that setup repair leaves behind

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
