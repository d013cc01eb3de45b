set input 1_synth.v
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# sizes from the netlist and the engine abstract
set engine_master [$db findMaster mte_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "floorplan: engine [format %.2f $engine_width] x [format %.2f $engine_height] um, quad cells [format %.0f $cell_area] um2"

# outline
# West strip, two engines with the spine between them, east strip. The die is fixed at RTL freeze (the plan, RTL
# freeze) at 376.704 x 284.04 um, with a spine of 43.2 um, at least wide enough for the 268 mesh pins at three M5
# tracks each. The channel between the north and south engines is 24 nm over a whole number of M4 tracks, so that
# the flipped copies keep their pins on track. The spine that the netlist's area at the starting utilization would
# give is only printed beside it.
set width 376.704
set height 284.04
set strip 6.048
set channel 4.344
set spine_width 43.2
set side_margin 0.432
set bottom_margin 0.54
set engine_y [expr {0.048 * ceil($bottom_margin / 0.048)}]
set free_height [expr {$height - 2 * $engine_height}]
set derived_spine [expr {($cell_area / $::env(FLOW_UTILIZATION) - 2 * $strip * $height - $free_height * 2 * $engine_width) / $height}]
puts [format "floorplan: spine %.2f um fixed, %.2f um from the netlist at %.0f%% utilization" \
  $spine_width $derived_spine [expr {100 * $::env(FLOW_UTILIZATION)}]]
set stacked [expr {$engine_y + 2 * $engine_height + $channel + 0.54}]
if {abs(2 * $strip + 2 * $engine_width + $spine_width - $width) > 0.001 || $stacked > $height || $height - $stacked > 0.27} {
  error "floorplan: engines of [format %.3f $engine_width] x [format %.3f $engine_height] um do not fill the fixed die"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $side_margin $bottom_margin [expr {$width - $side_margin}] [expr {$height - 0.27}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um, spine [format %.2f $spine_width] um"

# engines
# Engine 0 stands NW in N, 1 NE in FN, 2 SW in FS and 3 SE in S, so that each spine port faces the spine and
# each core port the outer edge.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mte_engine"} { lappend engines [$inst getName] }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 4} { error "floorplan: expected 4 engines, found [llength $engines]" }
set west_x $strip
set east_x [expr {$strip + $engine_width + $spine_width}]
set north_y [expr {$engine_y + $engine_height + $channel}]
set placements [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y MY] \
  [list $west_x $engine_y MX] \
  [list $east_x $engine_y R180]]
foreach name $engines placement $placements {
  lassign $placement x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs
set keep_out [expr {round(1.08 * $dbu)}]
foreach name $engines {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# channels between the north and south engines
# Soft blockages keep the global placer's logic out of the channels, which are for buffers only. Without them the
# spine's flops spread into the channels, and their clock gates' trees with them.
foreach column [list $west_x $east_x] {
  set blockage [odb::dbBlockage_create $block [expr {round($column * $dbu)}] [expr {round(($engine_y + $engine_height) * $dbu)}] \
    [expr {round(($column + $engine_width) * $dbu)}] [expr {round($north_y * $dbu)}]]
  $blockage setSoft
}

# core ports beside their engine
# Each quad pin takes the height of the engine pin on its net, so a port and its buffer sit straight across the strip.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^core([0-3])_} $name -> index]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mte_engine"} { set target $iterm }
  }
  if {$target eq ""} { error "floorplan: $name reaches no engine" }
  set box [$target getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {$index % 2 ? $width - 0.12 : 0.12}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
  incr placed
}
puts "floorplan: $placed core port pins"

# spine ports
# Vertical M5 pins, three tracks apart, centred on the spine.
proc place_row {names y x_middle} {
  set pitch 0.144
  set x [expr {0.012 + 0.048 * round(($x_middle - $pitch * ([llength $names] - 1) / 2 - 0.012) / 0.048)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24}
    set x [expr {$x + $pitch}]
  }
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
set spine_middle [expr {$strip + $engine_width + $spine_width / 2}]

# mesh port at the north end
place_row [ports_matching $block mesh_*] [expr {$height - 0.12}] $spine_middle

# register port, clocks, resets and scan at the south end, with clk in the middle
set south [concat [ports_matching $block csr_*] [ports_matching $block {reg_clk reg_rst_n}] [list clk] \
  [ports_matching $block {rst_n scan_en}] [ports_matching $block {scan_in* scan_out*}]]
set clk_position [lsearch $south clk]
place_row $south 0.12 [expr {$spine_middle + 0.144 * (([llength $south] - 1) / 2.0 - $clk_position)}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin" }
}

write_db $results/2_floorplan.odb
