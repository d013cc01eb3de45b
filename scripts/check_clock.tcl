source [file dirname [info script]]/flat_load.tcl
set insertion_limit 595.0
set skew_limit 100.0

# Arrivals are read only after a full timing update, since reading one first can crash OpenSTA.
report_worst_slack -max

# sinks
# Every flop and SRAM clock pin counts with its late arrival at the slow corner, which carries the late derate.
# Clock gates are part of the tree, not its sinks. An SRAM read clock is no register clock pin in Liberty, so
# the SRAM clock pins are added by name.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach name {clk wclk rclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { dict set sinks [get_full_name $pin] $pin }
  }
}

# insertion and skew by clock
set by_clock [dict create]
set unclocked 0
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict lappend by_clock [get_full_name $clocks] [list $arrival $name]
}
set figures {}
set failures {}
if {$unclocked} { lappend failures "$unclocked sinks without one clock arrival" }
foreach clock {clk reg_clk} {
  if {![dict exists $by_clock $clock]} { result 0 "cannot run: no sink of $clock has an arrival" }
  set arrivals [lsort -real -index 0 [dict get $by_clock $clock]]
  lassign [lindex $arrivals end] latest latest_pin
  lassign [lindex $arrivals 0] earliest earliest_pin
  set skew [expr {$latest - $earliest}]
  lappend figures [format "%s %d sinks, insertion %.1f ps (%s), skew %.1f ps" $clock [llength $arrivals] $latest $latest_pin $skew]
  if {$latest > $insertion_limit} { lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock $latest $insertion_limit] }
  if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps over %.0f ps (%s)" $clock $skew $skew_limit $earliest_pin] }
}

set figure [join $figures {; }]
if {$placed} { append figure " (placed netlists without a clock tree or parasitics)" }
if {[llength $failures]} {
  result 0 "[join $failures {; }]: $figure"
}
result 1 $figure
