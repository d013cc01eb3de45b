set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# engine clock pins held back
set port [$block findBTerm clk]
set root [$port getNet]
set engine_pins {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend engine_pins $iterm
  }
}
foreach iterm $engine_pins {
  $iterm disconnect
}
puts "clock: [llength $engine_pins] engine clock pins held back"

# clock gates by region
# Some spine gates have flops both on the spine and in the channels between the engines. The tree builder's
# points for such a net fall on the engines, and its buffers are pushed into the channels, so flops on the spine
# hang on a channel leaf over 100 away. Each region's flops therefore get a gate of their own, a copy of the
# first with the same inputs, at the centre of those flops.
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach iterm $engine_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box xMax] < [lindex [centre $die] 0]} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set groups [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set x [lindex [centre [$iterm getBBox]] 0]
    set region [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "spine")}]
    dict lappend groups $region $iterm
  }
  if {[dict size $groups] < 2} continue
  set sizes {}
  dict for {region loads} $groups {
    lappend sizes [list [llength $loads] $region]
  }
  set first 1
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set region [lindex $size 1]
    set loads [dict get $groups $region]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [centre [$iterm getBBox]] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set inst $gate
    if {!$first} {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_${region}_gclk]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    set first 0
  }
}
puts "clock: $clones clock gates copied for their flops in another region"

# spine and register port trees
# The clk pin stands at the quad's centre while the tree is built, so that the tree builder's root buffer and its
# delay buffers stand where the trunk will end. The pin then goes back to the south edge.
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_layer [[$pin_box getTechLayer] getName]
set pin_size [list [expr {double([$pin_box getDX]) / $dbu}] [expr {double([$pin_box getDY]) / $dbu}]]
lassign [centre $pin_box] x port_y
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {double($x) / $dbu}] [expr {double($centre_y) / $dbu}]] -pin_size $pin_size
clock_tree_synthesis -buf_list $::env(FLOW_CLOCK_BUFFERS) -root_buf $::env(FLOW_CLOCK_ROOT) \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none
place_pin -pin_name clk -layer $pin_layer -location [list [expr {double($x) / $dbu}] [expr {double($port_y) / $dbu}]] -pin_size $pin_size
source [file dirname [info script]]/clock_gates.tcl

set spine_loads {}
foreach iterm [$root getITerms] {
  lappend spine_loads $iterm
}
foreach iterm $spine_loads {
  $iterm disconnect
}

# trunk up the spine
# The first buffer stands 2 um from the clk pin, so that the port's driver sees a short wire, and the others at
# most 40 um apart up to the quad's centre.
set first_y [expr {$port_y + 2 * $dbu}]
set stages [expr {1 + int(ceil(double($centre_y - $first_y) / (40 * $dbu)))}]
set net $root
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$first_y + ($centre_y - $first_y) * $stage / ($stages - 1)}]
  set net [add_buffer clock_trunk_$stage $::env(FLOW_CLOCK_ROOT) $x $y $net]
}
set centre_net $net

# H-tree
# From the centre, horizontal arms to both sides of the spine, and vertical arms to a tap buffer 2 um from each
# engine clock pin. The spine tree hangs on the centre as well.
foreach iterm $spine_loads {
  $iterm connect $centre_net
}
set arms [dict create]
foreach iterm $engine_pins {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set tap_x [expr {$pin_x + ($pin_x < $x ? 2 : -2) * $dbu}]
  if {![dict exists $arms $tap_x]} {
    dict set arms $tap_x [add_buffer clock_arm_[dict size $arms] $::env(FLOW_CLOCK_ROOT) $tap_x $centre_y $centre_net]
  }
  set tap [add_buffer clock_tap_[[$iterm getInst] getName] [lindex $::env(FLOW_CLOCK_BUFFERS) end] $tap_x $pin_y [dict get $arms $tap_x]]
  $iterm connect $tap
}
set arm_inputs {}
foreach name [lsort [dict keys $arms]] {
  foreach iterm [[dict get $arms $name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend arm_inputs [[$iterm getInst] findITerm A] }
  }
}

# balance against the engines' own latency
# The engine's timing views give the latency from its clock pin to its registers as clock tree paths, and the
# engines' registers count at their clock pin's arrival plus the mean of the shortest and longest of those.
set views [open $::env(FLOW_ENGINE_VIEWS)/mte_engine_ss.lib]
set text [read $views]
close $views
set internal {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "clock: the engine view gives no $kind"
  }
  lappend internal $value
}
# Only a view of the engine with its tree serves. A placed engine's view has a shortest clock tree path of 0 and
# the engine's whole clock net as its pin's load, which no tap drives in time.
if {[lindex $internal 0] == 0} {
  error "clock: the engine view has no clock tree (shortest clock tree path 0)"
}
set engine_latency [expr {[tcl::mathop::+ {*}$internal] / 2}]
puts [format "clock: engine latency %.1f ps from its view" $engine_latency]

proc spread_mean {} {
  estimate_parasitics -placement
  set engines {}
  foreach iterm $::engine_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend engines [expr {[get_property $pin arrival_max_rise] + $::engine_latency}]
  }
  set spine {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} continue
    lappend spine [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$engines] / [llength $engines] - [tcl::mathop::+ {*}$spine] / [llength $spine]}]
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Delay buffers go in at the centre, between the earlier branch and the net that feeds it, until the offset is
# under half a buffer or changes sign.
set loads [dict create spine $spine_loads engine $arm_inputs]
set pads [dict create spine 0 engine 0]
set previous ""
for {set round 0} {$round < 40} {incr round} {
  set offset [spread_mean]
  puts [format "clock: engines' registers %.1f ps after the spine's" $offset]
  set branch [expr {$offset > 0 ? "spine" : "engine"}]
  if {abs($offset) < 8 || ($previous ne "" && $branch ne $previous)} break
  set previous $branch
  dict incr pads $branch
  set feed [[lindex [dict get $loads $branch] 0] getNet]
  set pad [add_buffer clock_${branch}_delay_[dict get $pads $branch] BUFx4_ASAP7_75t_L $x $centre_y $feed]
  foreach iterm [dict get $loads $branch] {
    $iterm disconnect
    $iterm connect $pad
  }
}
puts "clock: [dict get $pads spine] delay buffers added on the spine branch, [dict get $pads engine] on the engine branch"
