# A round repairs the routed database named by FLOW_ECO_FROM with its extracted parasitics and writes
# FLOW_ECO_TO, the first from detailed routing and the second from the first.
set input $::env(FLOW_ECO_FROM).odb
set output $::env(FLOW_ECO_TO)
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

foreach corner $corners {
  read_spef -corner $corner $results/$::env(FLOW_ECO_FROM)_$corner.spef
}

# slew bound from extraction
# On the quad the global route's estimate gave the spine's select nets, up to 44 loads over 40 um, slews of
# about 30 ps, and extraction 277 ps, which cost 91 ps of wire on the worst path. Only the ECO rounds hold
# the quad's slews to a tighter bound, since held from placement on it strung long nets with buffers and left
# 647 setup misses after the clock tree.
if {$::env(FLOW_ECO_MAX_SLEW) ne ""} {
  set_max_transition $::env(FLOW_ECO_MAX_SLEW) [current_design]
}
file delete $results/${output}_clean

# what the routed layout misses
proc setup_slack {} {
  return [expr {1e12 * [sta::worst_slack_scene ss max]}]
}
proc hold_slack {} {
  set worst inf
  foreach corner $::corners {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene $corner min])}]
  }
  return $worst
}
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [string trim [sta::redirect_string_end]]
}
set setup [setup_slack]
set hold [hold_slack]
set electrical [electrical_misses]
puts [format "eco: setup %.1f ps, hold %.1f ps before the repair" $setup $hold]
if {$electrical ne ""} { puts $electrical }

# nets that the router left with a violation
set violating {}
if {[file exists $results/$::env(FLOW_ECO_FROM)_drc.rpt]} {
  set drc [open $results/$::env(FLOW_ECO_FROM)_drc.rpt]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc]] {
    if {$name ni $violating} { lappend violating $name }
  }
  close $drc
}
puts "eco: [llength $violating] nets with router violations"

if {$setup < 0 || $hold < 0 || $electrical ne "" || [llength $violating]} {
  set block [ord::get_db_block]

  # net pins and places before the repair
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # repair
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  # Setup is repaired by sizing and threshold voltage alone. New buffers would be timed without parasitics
  # (EST-0027), and rebuffering a routed net stopped on its global route (RSZ-0074).
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)

  # Endpoints that hold repair leaves behind (RSZ-0064) get a delay cell in front of their pin.
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
  }
  puts "eco: $mended delay cells in front of hold endpoints"

  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The wires of every net whose pins changed or moved are taken out for the router.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] && $name ni $violating} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental

  estimate_parasitics -global_routing
  puts [format "eco: setup %.1f ps, hold %.1f ps after the repair, estimated" [setup_slack] [hold_slack]]
} else {
  puts "eco: nothing to repair"
  close [open $results/${output}_clean w]
}

write_db $results/${output}_grt.odb
