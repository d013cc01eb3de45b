set input 1_synth.v
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# sizes from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# outline
# The core is fixed at RTL freeze (the plan, RTL freeze) at 159.84 x 138.24 um, on a 2.16 um grid that is a common
# multiple of the row height, the site and the M4 pitch. The size that the netlist's area at the starting
# utilization would give is only printed beside it, so that an ECO or a new synthesis never moves the outline.
set grid 2.16
set width 159.84
set height 138.24
set bank_width 16.72
set bank_height 42.0
set lane_channel 10.8
set port_strip 14.04
set east_minimum 21.6
set band_minimum 49.68
set row_width [expr {4 * $bank_width + 2 * $lane_channel}]
set core_area [expr {($cell_area + $macro_area) / $::env(FLOW_UTILIZATION)}]
set derived_height [expr {max(sqrt($core_area / 1.15), 2 * $bank_height + $band_minimum)}]
set derived_height [expr {$grid * ceil($derived_height / $grid)}]
set derived_width [expr {max($core_area / $derived_height, $port_strip + $row_width + $east_minimum)}]
set derived_width [expr {$grid * ceil($derived_width / $grid)}]
puts [format "floorplan: core %.2f x %.2f um fixed, %.2f x %.2f um from the netlist at %.0f%% utilization" \
  $width $height $derived_width $derived_height [expr {100 * $::env(FLOW_UTILIZATION)}]]
if {$width < $port_strip + $row_width + $east_minimum || $height < 2 * $bank_height + $band_minimum} {
  error "floorplan: the fixed core does not hold the bank rows and the band between them"
}
# The rows start two row heights above the die's edge. M4 tracks sit 12 nm above a multiple of 48 nm, so the die is
# made 24 nm taller than a whole number of tracks and the pins stay on track when a copy is flipped.
set side_margin 0.432
set bottom_margin 0.54
set top_margin 0.492
set die_width [expr {$width + 2 * $side_margin}]
set die_height [expr {$height + $bottom_margin + $top_margin}]
set core_x $side_margin
set core_y $bottom_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]%"

# macros by master
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set banks [instances_of $block fakeram_256x64]
set rings [instances_of $block fakeregfile_128x64]
set queues [instances_of $block fakeram7_256x32]
if {[llength $banks] != 8 || [llength $rings] != 2 || [llength $queues] != 1} {
  error "floorplan: expected 8 banks, 2 ring halves and 1 queue, found [llength $banks], [llength $rings], [llength $queues]"
}

# store banks
# Pair k holds banks 2k and 2k+1. Its FN and N banks face each other across a lane channel, and the backs of
# neighbouring pairs abut. Pairs 0 and 1 stand along the north edge, pairs 2 and 3 along the south edge.
set row_west [expr {$core_x + $port_strip}]
# Macro origins lie on the 48 nm M4 grid, which puts every macro pin on a track.
set north_y [expr {0.048 * floor(($core_y + $height - $bank_height) / 0.048)}]
set south_y [expr {0.048 * ceil($core_y / 0.048)}]
foreach pair {0 1 2 3} {
  set x [expr {$row_west + ($pair % 2) * (2 * $bank_width + $lane_channel)}]
  set y [expr {$pair < 2 ? $north_y : $south_y}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $bank_width + $lane_channel}] $y] -orientation R0 -exact
}

# descriptor ring and completion queue
# The queue faces the core port strip, and the two ring halves face each other across their own channel.
set band_middle [expr {$core_y + $height / 2}]
set queue_x $row_west
place_macro -macro_name [lindex $queues 0] \
  -location [list $queue_x [expr {0.048 * round(($band_middle - 21.0) / 0.048)}]] -orientation R0 -exact
set ring_x [expr {$queue_x + 8.36}]
set ring_y [expr {0.048 * round(($band_middle - 16.8) / 0.048)}]
place_macro -macro_name [lindex $rings 0] -location [list $ring_x $ring_y] -orientation MY -exact
place_macro -macro_name [lindex $rings 1] -location [list [expr {$ring_x + 8.36 + 6.48}] $ring_y] -orientation R0 -exact

# macro legality
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# keep-outs
# A placement blockage 1.08 um wider than each macro keeps cells off its edge from global placement on.
set keep_out [expr {round(1.08 * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}
# The channel between the two ring halves leaves rows about 2 um long between the keep-outs, whose rails reach
# the M5 straps through one stack of cuts for each supply. The second pass placed an SRAM clock buffer there and
# dropped 3.5 mV (0.50% on VSS, against 0.4%), so no cell stands in that channel; its wiring passes over it.
set ring_boxes [lsort -integer -index 0 [lmap name $rings {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign [lindex $ring_boxes 0] -> west_y_min west_x_max west_y_max
lassign [lindex $ring_boxes 1] east_x_min east_y_min
# Its ends are widened to whole rows, since a row that it cut across would keep end caps under it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set channel_y_min [expr {min($west_y_min, $east_y_min)}]
set channel_y_min [expr {$row_base + (($channel_y_min - $row_base) / $row_height) * $row_height}]
set channel_y_max [expr {$row_base + (($west_y_max - $row_base + $row_height - 1) / $row_height) * $row_height}]
odb::dbBlockage_create $block $west_x_max $channel_y_min $east_x_min $channel_y_max

# pins
# Every pin is on an M4 track, placed one by one so that all four copies show the same order.
proc place_edge {names x y_from y_to} {
  set pitch 0.048
  set count [llength $names]
  set step [expr {$pitch * max(1, floor(($y_to - $y_from) / $count / $pitch))}]
  set y [expr {0.012 + $pitch * ceil(($y_from - 0.012) / $pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
    set y [expr {$y + $step}]
  }
  if {$y - $step > $y_to} { error "floorplan: pins [lindex $names 0] to [lindex $names end] run past [format %.2f $y_to] um" }
}
proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $found]
}

# core port on the west edge
place_edge [ports_matching $block core_*] 0.12 [expr {$core_y + 1.0}] [expr {$die_height - $top_margin - 1.0}]

# spine links to the south of clk, configuration, reset and scan to the north
set middle [expr {$die_height / 2}]
place_edge [ports_matching $block spine_*] [expr {$die_width - 0.12}] [expr {$core_y + 1.0}] [expr {$middle - 2.0}]
place_edge [ports_matching $block clk] [expr {$die_width - 0.12}] $middle [expr {$middle + 1.0}]
place_edge [ports_matching $block {cfg_* rst_n scan_*}] [expr {$die_width - 0.12}] [expr {$middle + 2.0}] [expr {$die_height - $top_margin - 1.0}]
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin" }
}

write_db $results/2_floorplan.odb
