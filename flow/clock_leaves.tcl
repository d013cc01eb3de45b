# A round on the routed database FLOW_ECO_FROM that repairs the clock pin slews of leaf nets that reach registers
# far from their buffer, and writes FLOW_ECO_TO_grt.odb, which flow/eco_route.sh routes in detail.
set input $::env(FLOW_ECO_FROM).odb
set output $::env(FLOW_ECO_TO)
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

if {$corners ne "tt"} {
  error "clock leaves: the round measures clock slews at TT alone, not at $corners"
}
read_spef -corner tt $results/$::env(FLOW_ECO_FROM)_tt.spef
file delete $results/${output}_clean

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target $::env(FLOW_CLOCK_PIN_SLEW)
set buffer_cell [lindex $::env(FLOW_CLOCK_BUFFERS) 0]

# register clock pins over the target
set nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $target} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] $net
}
puts "clock leaves: [dict size $nets] leaf nets with register clock pins over $target ps at TT"

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

remove_fillers
global_route -start_incremental

# far loads behind buffers of their own
# The tree builder clustered some registers of a gated clock with others up to 80 um away, where the placer had
# drawn them towards the allocation of the other row's outputs, so the leaf's wire alone gives them slow edges.
# The loads are split into groups along the longer side of their box wherever two neighbours lie more than
# FLOW_CLOCK_LEAF_GAP apart. A group with no load within that distance of the driver gets a buffer at its
# centre, which the leaf's wire then reaches as a single load.
set gap [expr {$::env(FLOW_CLOCK_LEAF_GAP) * $dbu}]
set added 0
dict for {name net} $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [concat [list $iterm] [centre $iterm]]
    }
  }
  if {$driver eq ""} { error "clock leaves: $name has no driver" }
  set origin [centre $driver]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set groups {}
  set group {}
  set previous ""
  foreach load [lsort -integer -index $axis $loads] {
    if {$previous ne "" && [lindex $load $axis] - $previous > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set previous [lindex $load $axis]
  }
  lappend groups $group

  foreach group $groups {
    set nearest inf
    set x 0.0
    set y 0.0
    foreach load $group {
      set nearest [expr {min($nearest, [distance $origin [lrange $load 1 2]])}]
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    if {$nearest <= $gap} continue
    set x [expr {$x / [llength $group] / $dbu}]
    set y [expr {$y / [llength $group] / $dbu}]
    puts [format "clock leaves: %s from %s, %d of %d loads from %.1f um away behind a buffer at (%.1f, %.1f)" $name \
      [[$driver getInst] getName] [llength $group] [llength $loads] [expr {$nearest / double($dbu)}] $x $y]
    set pins [lmap load $group { get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" }]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_leaf_ -net_name clock_leaf_net_
    incr added
  }
}

# placement of the new buffers
# Every other cell is locked, so that only the new buffers move, each keeping a site free on either side.
set locked {}
set new {}
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    lappend new [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new]} {
  set_placement_padding -instances [get_cells $new] -left 1 -right 1
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The changed leaf nets and the new ones are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets $name] && ![string match clock_leaf_net_* $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "clock leaves: $added buffers added, $rerouted nets to route again"
global_route -end_incremental

if {!$added} {
  puts "clock leaves: nothing to repair"
  close [open $results/${output}_clean w]
}
write_db $results/${output}_grt.odb
