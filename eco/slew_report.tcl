# The nets of the database ECO_FROM whose slew at SS passes the bound of the ECO's constraints, with their
# extracted parasitics. Sourced by the ECO round, or run alone to write the table ECO_REPORT.
set input $::env(ECO_FROM).odb
set ::clock_tree_built 1
source flow/load.tcl

sta::redirect_string_begin
set failed [catch {read_sdc $::env(ECO_SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} { error "eco constraints: $message" }
if {[regexp -line {^(Warning|\[WARNING).*$} $report line]} { error "eco constraints: $line" }

foreach corner $corners {
  read_spef -corner $corner $results/$::env(ECO_FROM)_$corner.spef
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bound [sta::max_slew_check_limit]
if {$bound eq "" || $bound <= 0} { error "eco: $::env(ECO_SDC) sets no slew bound" }
set fanout_limit [sta::max_fanout_check_limit]

# pins and nets above a slew
# Ports are left out, since the timer gives them no pin properties. Every port has a port buffer beside it,
# whose pins are counted.
proc pins_over {limit} {
  set over {}
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { lappend over $pin }
  }
  return $over
}
proc db_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return NULL }
  return [sta::sta_to_db_net $net]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# routed length, as the global router's report gives it
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} { return 0.0 }
  sta::redirect_string_begin
  report_wire_length -net [$net getName] -detailed_route
  set text [sta::redirect_string_end]
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} { error "eco: no wire length for [$net getName]: $text" }
  return $length
}

# the timer's pins of a net, and their worst figures
proc sta_term {term} {
  if {[string match *dbBTerm* $term]} { return [get_ports [$term getName]] }
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
proc net_pins {net} {
  return [lmap term [$net getITerms] { sta_term $term }]
}
proc net_worst {net property} {
  set worst ""
  foreach pin [net_pins $net] {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  return [expr {$worst eq "" ? ($property eq "slew_max" ? 0.0 : "inf") : $worst}]
}
proc net_slew_ps {net} {
  return [net_worst $net slew_max]
}
proc net_hold_ps {net} {
  return [net_worst $net slack_min]
}

# A net's record: its driver, loads with their places, box, routed length, worst slew and slacks.
proc net_record {net} {
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads [list $bterm $x $y]
    }
  }
  return [dict create net $net driver $driver loads $loads \
    slew [net_slew_ps $net] setup [net_worst $net slack_max] hold [net_hold_ps $net] \
    length [wire_length $net] \
    width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
proc driver_name {record} {
  set driver [dict get $record driver]
  if {$driver eq ""} { return "-" }
  if {[string match *dbBTerm* $driver]} { return "[$driver getName] port" }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]"
}
proc nets_over {limit} {
  set nets [dict create]
  foreach pin [pins_over $limit] {
    set net [db_net $pin]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set records {}
  dict for {name net} $nets {
    lappend records [net_record $net]
  }
  return [lsort -command {apply {{a b} {expr {[dict get $a slew] < [dict get $b slew] ? 1 : -1}}}} $records]
}
# signal nets over the fanout limit, the clock tree aside
proc nets_above_fanout {limit} {
  set records {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 > $limit} { lappend records [net_record $net] }
  }
  return $records
}
proc write_table {path records} {
  set out [open $path w]
  puts $out [join {net driver loads box_um length_um slew_ps setup_ps hold_ps} \t]
  foreach record $records {
    puts $out [join [list [[dict get $record net] getName] [driver_name $record] [llength [dict get $record loads]] \
      [format "%.1fx%.1f" [dict get $record width] [dict get $record height]] [format %.1f [dict get $record length]] \
      [format %.1f [dict get $record slew]] [format %.1f [dict get $record setup]] [format %.1f [dict get $record hold]]] \t]
  }
  close $out
}

# summary
proc slew_summary {} {
  set worst 0
  set worst_pin ""
  set counts [dict create 200 0 250 0 280 0 300 0]
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    foreach limit [dict keys $counts] {
      if {$slew > $limit} { dict incr counts $limit }
    }
  }
  set fanout 0
  set fanout_net ""
  set clock_fanout 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[$net getSigType] eq "CLOCK"} {
      set clock_fanout [expr {max($clock_fanout, $loads)}]
    } elseif {$loads > $fanout} {
      set fanout $loads
      set fanout_net [$net getName]
    }
  }
  set line [format "eco: worst slew %.1f ps at %s; pins over 200 / 250 / 280 / 300 ps: %d / %d / %d / %d" $worst $worst_pin \
    [dict get $counts 200] [dict get $counts 250] [dict get $counts 280] [dict get $counts 300]]
  append line [format "; largest fanout %d on %s, %d on a clock net" $fanout $fanout_net $clock_fanout]
  foreach corner $::corners {
    append line [format "; %s setup %.1f hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
  }
  return $line
}

if {[info exists ::env(ECO_REPORT)]} {
  set records [nets_over $bound]
  write_table $::env(ECO_REPORT) $records
  set summary [slew_summary]
  puts $summary
  set out [open $::env(ECO_REPORT) a]
  puts $out "# [llength $records] nets over $bound ps"
  puts $out "# $summary"
  close $out
}
