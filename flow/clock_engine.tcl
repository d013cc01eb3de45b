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

# buffer at the clock pin
# The tree builder's two roots, of the gate tree and of the register tree, stand 12 and 60 um from the pin, and
# the pin's driver took 66 ps to reach them. A root buffer 2 um inside the pin drives that wire instead, which
# brings every sink about 40 ps earlier.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm clk]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
lassign [centre [$port getBBox]] x y
set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_ROOT)] clock_pin_buffer]
set net [odb::dbNet_create $block clock_pin_net]
$net setSigType CLOCK
foreach iterm [[$port getNet] getITerms] {
  $iterm disconnect
  $iterm connect $net
}
[$buffer findITerm A] connect [$port getNet]
[$buffer findITerm Y] connect $net
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# legal tree
# The macro clock pins below join the leaf buffer nearest to them, so the buffers take their legal places first.
detailed_placement

# tree nets
# A leaf is a tree net that drives flops and no buffer. The walk stops at clock gates.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set flops 0
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
            incr buffers
          }
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          incr flops
        }
      }
      if {$flops && !$buffers} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [centre [[[driver $leaf] getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# a buffer for each macro clock pin
# A macro clock pin loads 25 fF, as much as 50 flops, and a leaf that also carried one arrived up to 40 ps late,
# flops and macro alike. Each pin therefore gets a buffer of its own at the pin, driven by the net that drives
# the nearest leaf. A leaf buffer there still came 5 to 10 ps after the leaf's flops, so it is the root buffer.
set macro_buffers 0
foreach {iterm root} $macro_clocks {
  lassign [centre [$iterm getBBox]] x y
  lassign [nearest_leaf [tree_leaves $root] $x $y] leaf distance
  set leaf_driver [[driver $leaf] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_ROOT)] clock_macro_$macro_buffers]
  set net [odb::dbNet_create $block clock_macro_net_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "clock: %s/%s on a buffer beside it, from the parent of %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}
detailed_placement

# No leaf is moved up a level here. The third pass drove 25 leaves that the placement estimate showed more than
# 15 ps late from their grandparent nets; after routing the flops spread wider than before (256 to 340 ps against
# 257 to 310 ps at the clock tree), port register skew rose from 46.7 to 51.6 ps at SS and setup fell from +0.06 to
# -29.8 ps (runs, Engine third pass), so the raise was taken out again.
source [file dirname [info script]]/clock_gates.tcl
