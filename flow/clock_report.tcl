# clock arrival at the sinks
# Arrivals are the slow corner's late ones, and are divided by the 5% late derate to compare with the insertion
# budgets. Clock gates are no sinks, and macro pins are counted apart from the flops.
set late_derate 1.05
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create flops {} macros {}]
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set kind [expr {[[[ord::get_db] findMaster $cell] isBlock] ? "macros" : "flops"}]
    dict lappend arrivals $kind [expr {[get_property $pin arrival_max_rise] / $late_derate}]
  }
  dict for {kind values} $arrivals {
    if {![llength $values]} continue
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %-8s %-6s %5d sinks  mean %6.1f  earliest %6.1f  latest %6.1f  spread %6.1f ps" \
      $name $kind [llength $values] $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}
