source [file dirname [info script]]/flat_load.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# worst slack by corner
set figures {}
set failed 0
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set slack [expr {1e12 * [sta::worst_slack_scene $corner $side]}]
    if {$slack < 0} { set failed 1 }
    lappend figures [format "%s %s %.1f ps" $check $corner $slack]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

set figure "$mode: [join $figures {, }]"
if {$placed} { append figure " (placed netlists, ideal clocks, no parasitics)" }
result [expr {!$failed}] $figure
