set block [ord::get_db_block]

# SRAM clock pins off the clock net
# The tree builder would put all macros on a tree of their own that arrives well before the flops, so their clock
# pins are taken off the net here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]] -filter is_clock] {
    set iterm [$inst findITerm [get_name $pin]]
    if {[$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins held back"

# register tree
clock_tree_synthesis -buf_list $::env(FLOW_CLOCK_BUFFERS) -root_buf $::env(FLOW_CLOCK_ROOT) \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none

# macro clock pins onto the nearest leaf
# A leaf is a tree net that reaches a flop. Each macro pin joins the leaf of its own clock net whose driver
# stands nearest to it.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}
foreach {iterm root} $macro_clocks {
  lassign [centre [$iterm getBBox]] x y
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

source [file dirname [info script]]/clock_gates.tcl
