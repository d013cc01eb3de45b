source [file dirname [info script]]/flat_load.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {![info exists ::env(CHECK_WORK)]} { result 0 "cannot run: no CHECK_WORK for the reports" }
set work $::env(CHECK_WORK)
file mkdir $work
foreach corner {ss ff} {
  if {$corner ni $corners} { result 0 "cannot run: corner $corner is not loaded (CHECK_CORNERS $corners)" }
}
set checks {{setup ss max} {hold ss min} {hold ff min}}
set misses {}

# An empty report would read as a clean one, so a report or group without a path is a miss.
proc report {channel title args} {
  sta::redirect_string_begin
  report_checks {*}$args -digits 1
  set text [sta::redirect_string_end]
  if {[string trim $text] eq "" || [string match "*No paths found*" $text]} {
    lappend ::misses $title
  }
  puts $channel "$title\n\n[string trimright $text]\n"
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

proc engine_pins {copy group direction} {
  switch $group {
    core { set patterns core_* }
    spine { set patterns spine_* }
    cfg { set patterns [expr {$direction eq "input" ? {cfg_* rst_n} : {cfg_*}}] }
    scan { set patterns [expr {$direction eq "input" ? {scan_in*} : {scan_out*}}] }
  }
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -filter "direction == $direction" $copy/$pattern]
  }
  return $pins
}

proc heading {check corner} {
  return "[lindex $check 0] at [string toupper $corner]"
}

# Arrivals are read only after a full timing update, since reading one first can crash OpenSTA.
report_worst_slack -max

# worst paths
set channel [open $work/worst.rpt w]
foreach check $checks {
  lassign $check name corner side
  report $channel "worst $name endpoints at [string toupper $corner], $mode" -corner $corner -path_delay $side \
    -group_path_count 20 -format end
  report $channel "worst $name path at [string toupper $corner], $mode" -corner $corner -path_delay $side
}
close $channel

# diagonal through the spine
# The spine registers a flit at its input and again at its output, so no single path joins two engines. The
# diagonal is reported in its three stages: into the spine input's registers, across the spine to the registers
# that drive the far engine, and into the far engine.
set channel [open $work/diagonal.rpt w]
foreach {from to} {0 3 3 0} {
  set outputs [engine_pins u_engine$from spine output]
  set inputs [engine_pins u_engine$to spine input]
  set route "u_engine$from to u_engine$to"
  if {![llength $outputs] || ![llength $inputs]} {
    lappend misses "diagonal $route: no spine pins"
    continue
  }
  set launch [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat -trace_arcs timing]]
  set capture [get_cells -of_objects [get_fanin -to $inputs -startpoints_only -flat -trace_arcs timing]]
  foreach check $checks {
    lassign $check name corner side
    set title "diagonal $route, [heading $check $corner], $mode"
    report $channel "$title: u_engine$from spine outputs into the spine" -corner $corner -path_delay $side \
      -through $outputs
    if {[llength $launch] && [llength $capture]} {
      report $channel "$title: across the spine" -corner $corner -path_delay $side -from $launch -to $capture
    } else {
      lappend misses "$title: across the spine"
    }
    report $channel "$title: the spine into u_engine$to spine inputs" -corner $corner -path_delay $side \
      -through $inputs
  }
}
close $channel

# core ports of each copy
set channel [open $work/core_ports.rpt w]
foreach index {0 1 2 3} {
  set copy u_engine$index
  set port_inputs [get_ports -quiet -filter "direction == input" core${index}_*]
  set port_outputs [get_ports -quiet -filter "direction == output" core${index}_*]
  set pin_inputs [engine_pins $copy core input]
  set pin_outputs [engine_pins $copy core output]
  foreach check $checks {
    lassign $check name corner side
    set title "[heading $check $corner], $mode"
    if {[llength $port_inputs] && [llength $pin_inputs]} {
      report $channel "core$index ports into $copy, $title" -corner $corner -path_delay $side \
        -from $port_inputs -through $pin_inputs
    } else {
      lappend misses "core$index ports into $copy, $title"
    }
    if {[llength $port_outputs] && [llength $pin_outputs]} {
      report $channel "$copy out to the core$index ports, $title" -corner $corner -path_delay $side \
        -through $pin_outputs -to $port_outputs
    } else {
      lappend misses "$copy out to the core$index ports, $title"
    }
  }
}
close $channel

# worst slack by copy and port group
set columns {}
foreach direction {in out} {
  foreach check $checks { lappend columns "$direction [lindex $check 0] [string toupper [lindex $check 1]]" }
}
set rows {}
foreach index {0 1 2 3} {
  set copy u_engine$index
  foreach group {core spine cfg scan} {
    set row [list $copy $group]
    foreach {direction pin_direction} {in input out output} {
      set pins [engine_pins $copy $group $pin_direction]
      foreach check $checks {
        lassign $check name corner side
        set slack [expr {[llength $pins] ? [worst -corner $corner -path_delay $side -through $pins] : ""}]
        if {$slack eq ""} {
          lappend misses "$copy $group $direction, [heading $check $corner]"
          lappend row none
        } else {
          lappend row [format %.1f $slack]
        }
      }
    }
    lappend rows $row
  }
}
set layout "%-10s %-6s %13s %13s %13s %13s %13s %13s"
set table "worst slack (ps) of the paths through each engine copy's ports, flat across both levels, $mode\n\n"
append table [format $layout copy ports {*}$columns]
foreach row $rows {
  append table "\n[format $layout {*}$row]"
}
set channel [open $work/copies.rpt w]
puts $channel $table
close $channel
puts $table

# result
set figures {}
foreach check $checks {
  lassign $check name corner side
  lappend figures [format "%s %.1f ps" [heading $check $corner] [expr {1e12 * [sta::worst_slack_scene $corner $side]}]]
}
if {[llength $misses]} {
  set shown [join [lrange $misses 0 2] {; }]
  result 0 "$mode: [llength $misses] reports or groups match no path ($shown[expr {[llength $misses] > 3 ? "; ..." : ""}])"
}
set figure "$mode: reports in $work, [join $figures {, }]"
if {$placed} { append figure " (placed netlists, ideal clocks, no parasitics)" }
result 1 $figure
