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

# setup margin
# Sign-off times a port against the clock arrival of the register nearest the mean, which its own extraction
# picks; on the quad's fourth pass that register came 4.4 ps earlier than the flow's, and scan_out[0] missed by
# 1.1 ps in sign-off at +3.3 ps in the flow (runs, Quad fourth pass). FLOW_ECO_SETUP_MARGIN keeps setup repair
# that far above zero.
set setup_margin 0
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] && $::env(FLOW_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}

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

# registers on inner tree nets
# The tree builder leaves a few registers on a net that also drives buffers. The engine's fourth pass had
# u_store.u_bank3.chip_enable on clknet_5_14_0, at the far end of its 46 um run to two store-bank clock buffers,
# with a clock pin slew of 64.0 ps at TT against 60 ps (runs, Engine fourth pass), while its neighbours sat on a
# leaf buffer 3 um away. Where FLOW_ECO_LEAF_DISTANCE is set, the first round moves each such register to the
# nearest leaf net that the same net drives, if that leaf's buffer lies within the distance.
set leaf_moves {}
if {[info exists ::env(FLOW_ECO_LEAF_DISTANCE)] && $::env(FLOW_ECO_LEAF_DISTANCE) ne "" && $::env(FLOW_ECO_FROM) eq "10_route"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bound [expr {$::env(FLOW_ECO_LEAF_DISTANCE) * $dbu}]
  proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc is_register {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend registers $iterm
      } elseif {[regexp {^BUF} [$master getName]]} {
        set leaf_net [[$inst findITerm Y] getNet]
        if {$leaf_net eq "NULL"} continue
        foreach load [$leaf_net getITerms] {
          if {![$load isOutputSignal] && [is_register [[$load getInst] getMaster]]} {
            lappend leaves [list $inst $leaf_net]
            break
          }
        }
      }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      lassign [inst_centre [$iterm getInst]] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign [inst_centre [lindex $leaf 0]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best [lindex $leaf 1]
          set best_distance $distance
        }
      }
      if {$best_distance <= $bound} {
        lappend leaf_moves [list $iterm $net $best $best_distance]
      } else {
        puts [format "eco: %s stays on %s, its nearest leaf is %.1f um away" [[$iterm getInst] getName] [$net getName] \
          [expr {$best_distance / double($dbu)}]]
      }
    }
  }
}
puts [format "eco: setup %.1f ps, hold %.1f ps before the repair" $setup $hold]
if {$electrical ne ""} { puts $electrical }

# hold at the partitions' inputs, from flat timing
# A hardened partition's timing view carries no on-chip variation (write_timing_model wrote the engine's hold value
# at core_req_valid as 136.07 ps at FF with any derate) and lumps each input's load, so the quad's own analysis read
# hold at the engines' inputs up to 50 ps better than flat timing (runs, Quad fourth pass). Where
# FLOW_ECO_FLAT_INPUTS names the flat table of the round's database (flow/flat_inputs.tcl), each input under
# FLOW_ECO_FLAT_HOLD of flat hold slack gets its own target on the view: that slack plus the pin's difference
# between the view and flat timing at each corner.
set flat_targets [dict create]
if {[info exists ::env(FLOW_ECO_FLAT_INPUTS)] && $::env(FLOW_ECO_FLAT_INPUTS) ne ""} {
  set ::flat_hold $::env(FLOW_ECO_FLAT_HOLD)
  proc pin_slacks {pin} {
    set slacks [dict create]
    foreach corner $::corners {
      set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
      dict set slacks $corner [expr {$path eq "" ? "inf" : [get_property $path slack]}]
    }
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0]
    dict set slacks setup [expr {$path eq "" ? "inf" : [get_property $path slack]}]
    return $slacks
  }
  set table [open $::env(FLOW_ECO_FLAT_INPUTS)]
  set header [split [gets $table] \t]
  if {[lindex $header 0] ne "pin" || [lindex $header end] ne "setup_ss"} { error "eco: unreadable flat table header: $header" }
  set columns [lrange $header 1 end-1]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set pin [lindex $fields 0]
    if {[llength $fields] != [llength $header] || [get_pins -quiet $pin] eq ""} { error "eco: flat table line not in the design: $line" }
    set view [pin_slacks $pin]
    set target [dict create setup [lindex $fields end] view_setup [dict get $view setup]]
    set short 0
    foreach column $columns value [lrange $fields 1 end-1] {
      if {$value eq "-"} continue
      set corner [string range $column 5 end]
      dict set target $corner [expr {$flat_hold - $value + [dict get $view $corner]}]
      if {$value < $flat_hold} { set short 1 }
    }
    if {$short} { dict set flat_targets $pin $target }
  }
  close $table
  puts "eco: [dict size $flat_targets] partition inputs under $flat_hold ps of flat hold slack"
}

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

if {$setup < $setup_margin || $hold < 0 || $electrical ne "" || [llength $violating] || [llength $leaf_moves] || [dict size $flat_targets]} {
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

  foreach move $leaf_moves {
    lassign $move iterm from to distance
    $iterm disconnect
    $iterm connect $to
    puts [format "eco: %s from %s to the leaf net %s, %.1f um away" [[$iterm getInst] getName] [$from getName] \
      [$to getName] [expr {$distance / double($dbu)}]]
  }

  # repair
  # The HB delay cells serve hold repair alone. Left free, the quad's two rounds of its third pass put 164
  # buffers on slews, 101 of them HB1xp67, on its long configuration and scan nets; after extraction these
  # drove slews up to 478 ps and cost the worst path about 35 ps (runs, Quad third pass).
  set hold_cells [get_lib_cells */HB*]
  set_dont_use $hold_cells
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  # Setup is repaired by sizing and threshold voltage alone. New buffers would be timed without parasitics
  # (EST-0027), and rebuffering a routed net stopped on its global route (RSZ-0074).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)

  # Each short input gets HB cells in front of it, the last one sized up from HB1 to HB4 before another is added,
  # until its view targets are met, as long as its flat setup slack, less what the view lost, keeps
  # FLOW_ECO_SETUP_MARGIN. A step that breaks that margin is taken back.
  if {[dict size $flat_targets]} {
    set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set delayed 0
    set unmet 0
    proc flat_estimates {pin target} {
      set slacks [pin_slacks $pin]
      set hold inf
      foreach corner $::corners {
        if {![dict exists $target $corner]} continue
        set hold [expr {min($hold, $::flat_hold + [dict get $slacks $corner] - [dict get $target $corner])}]
      }
      return [list $hold [expr {[dict get $target setup] - [dict get $target view_setup] + [dict get $slacks setup]}]]
    }
    dict for {pin target} $flat_targets {
      set steps 0
      set outcome met
      while 1 {
        lassign [flat_estimates $pin $target] hold_estimate setup_estimate
        if {$setup_estimate < $setup_margin} {
          if {$steps > 0} {
            if {$step eq "insert"} {
              remove_buffers [list $cell]
              incr delayed -1
            } else {
              replace_cell $cell [lindex [get_lib_cells */$step] 0]
            }
            lassign [flat_estimates $pin $target] hold_estimate setup_estimate
          }
          if {$hold_estimate < $flat_hold} { set outcome "held by setup" }
          break
        }
        if {$hold_estimate >= $flat_hold} break
        if {$steps >= 8} {
          set outcome "short after $steps steps"
          break
        }
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]
        set size [lsearch $hold_sizes [get_property $cell ref_name]]
        if {[string match eco_flat_hold_* [get_full_name $cell]] && $size >= 0 && $size < 3} {
          set step [lindex $hold_sizes $size]
          replace_cell $cell [lindex [get_lib_cells */[lindex $hold_sizes [expr {$size + 1}]]] 0]
        } else {
          set step insert
          insert_buffer -buffer_cell [lindex $hold_sizes 0] -net [get_nets -of_objects [get_pins $pin]] -load_pins [list [get_pins $pin]] \
            -buffer_name eco_flat_hold_${::env(FLOW_ECO_TO)}_$delayed -net_name eco_flat_hold_net_${::env(FLOW_ECO_TO)}_$delayed
          set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]
          incr delayed
        }
        incr steps
      }
      if {$outcome ne "met"} { incr unmet }
      puts [format "eco: %s flat hold %.1f ps and setup %.1f ps estimated after %d steps, %s" $pin $hold_estimate $setup_estimate $steps $outcome]
    }
    puts "eco: $delayed delay cells in front of partition inputs, $unmet inputs short of $flat_hold ps"
  }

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
