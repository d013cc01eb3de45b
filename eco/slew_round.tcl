# One round of the slew ECO: the routed database ECO_FROM with its extracted parasitics in, the edited and
# globally routed database ECO_TO_grt.odb out, which flow/eco_route.sh routes in detail.
source [file dirname [info script]]/slew_report.tcl
set output $::env(ECO_TO)
file delete $results/${output}_clean

# The first round aims at ECO_TARGET_SLEW, below the sign-off bound, since a rerouted net is extracted with more
# capacitance than the timer gives it while the round works. A later round repairs only what the extracted
# report of the first still shows over the bound.
set target $::env(ECO_TARGET_SLEW)
if {$::env(ECO_FROM) ne "released"} {
  set target $bound
}
set split_fanout $::env(ECO_SPLIT_FANOUT)
set group_loads $::env(ECO_GROUP_LOADS)
set buffer_cell BUFx4f_ASAP7_75t_L

puts "eco: before the round, [slew_summary]"
set records [nets_over $target]
set slow [llength $records]
set names [lmap record $records { [dict get $record net] getName }]
foreach record [nets_above_fanout $fanout_limit] {
  if {[[dict get $record net] getName] ni $names} { lappend records $record }
}
write_table $results/${output}_nets.tsv $records
puts [format "eco: %d nets over %.0f ps, %d more over %.0f loads" $slow $target [expr {[llength $records] - $slow}] $fanout_limit]

proc hold_slack {} {
  return [expr {1e12 * min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}]
}
set hold_before [hold_slack]
set setup_before [expr {1e12 * [sta::worst_slack_scene ss max]}]
if {![llength $records] && $hold_before >= 0 && $setup_before >= 0} {
  puts "eco: nothing to repair"
  close [open $results/${output}_clean w]
  write_db $results/${output}_grt.odb
  return
}

# net pins and places before the round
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
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# loads in groups by place
# A group over the limit is cut in two along the longer side of its box, at the median.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}
proc load_pins {loads} {
  return [lmap load $loads { sta_term [lindex $load 0] }]
}
proc mean_place {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [um [expr {$x / [llength $loads]}]] [um [expr {$y / [llength $loads]}]]]
}
# insert_buffer appends a number to the names that it is given
proc add_buffer {kind net loads location} {
  insert_buffer -buffer_cell $::buffer_cell -net [get_nets -of_objects [lindex [load_pins $loads] 0]] \
    -load_pins [load_pins $loads] -location $location -buffer_name eco1_${kind}_ -net_name eco1_${kind}_net_
  incr ::added
}

# stronger cells of the same function and threshold voltage
# The kit names a cell by function, drive and threshold voltage (NAND2x1p5_ASAP7_75t_L), so the stronger ones
# are the names that differ in the drive alone.
proc drive_strength {drive} {
  if {[regexp {^p([0-9]+)$} $drive -> part]} { return "0.$part" }
  regexp {^([0-9]+)(p([0-9]+))?} $drive -> whole -> part
  return [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
}
# Sizes that the flow keeps out of repair (flow/load.tcl) stay out, and no driver grows past x8.
sta::redirect_string_begin
report_dont_use
set dont_use [regexp -all -inline {[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL)} [sta::redirect_string_end]]
if {![llength $dont_use]} { error "eco: no cell kept out of repair" }
proc stronger_cells {master} {
  if {![regexp {^([A-Z0-9]+)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive -> vt]} { return {} }
  set strength [drive_strength $drive]
  set cells {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${function}x(p?\\d+(p\\d+)?f?)_ASAP7_75t_$vt\$" $name -> other]} continue
    if {$name in $::dont_use || [drive_strength $other] <= $strength || [drive_strength $other] > 8} continue
    lappend cells [list $name [drive_strength $other]]
  }
  return [lmap cell [lsort -unique -real -index 1 $cells] { lindex $cell 0 }]
}

# the repair, net by net from the worst
# A net with more loads than ECO_SPLIT_FANOUT is split by place into groups of ECO_GROUP_LOADS, each behind a
# buffer at its centre. A gate's output is sized up within its function as long as the net's slew is above the
# target and its hold slack holds; with the largest size short, or with a register, macro or port as the driver,
# the far loads get a buffer halfway to them.
set added 0
set resized 0
set causes [dict create fanout 0 sized 0 repeater 0 unmet 0]
set unmet {}
foreach record $records {
  set net [dict get $record net]
  set loads [dict get $record loads]
  set driver [dict get $record driver]
  if {$driver eq "" || ![llength $loads]} {
    lappend unmet "[$net getName] without a driver or a load"
    continue
  }
  if {[llength $loads] > $split_fanout || [llength $loads] > $fanout_limit} {
    foreach group [split_loads $loads $group_loads] {
      add_buffer split $net $group [mean_place $group]
    }
    dict incr causes fanout
    continue
  }

  set gate [expr {![string match *dbBTerm* $driver] && ![[[$driver getInst] getMaster] isSequential] && ![[[$driver getInst] getMaster] isBlock]}]
  if {$gate} {
    set inst [sta_term $driver]
    set cell [get_cells -of_objects $inst]
    set original [get_property $cell ref_name]
    set hold [dict get $record hold]
    foreach candidate [stronger_cells $original] {
      if {[net_slew_ps $net] <= $target} break
      set previous [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      if {[net_hold_ps $net] < min($hold, $::env(ECO_HOLD_FLOOR))} {
        replace_cell $cell [lindex [get_lib_cells */$previous] 0]
        break
      }
    }
    if {[get_property $cell ref_name] ne $original} {
      incr resized
      if {[net_slew_ps $net] <= $target} {
        dict incr causes sized
        continue
      }
    }
  }

  # a buffer halfway between the driver and the centre of the loads, which drives all of them
  lassign [centre [$driver getBBox]] x y
  lassign [mean_place $loads] load_x load_y
  add_buffer [expr {$gate ? "repeater" : "driver"}] $net $loads [list [expr {([um $x] + $load_x) / 2}] [expr {([um $y] + $load_y) / 2}]]
  dict incr causes repeater
}
puts [format "eco: %d nets split by place, %d fixed by sizing, %d given a buffer; %d buffers added, %d drivers resized" \
  [dict get $causes fanout] [dict get $causes sized] [dict get $causes repeater] $added $resized]
foreach line $unmet {
  puts "eco: not repaired: $line"
}

# timing, only where the extracted report of the round's input misses
# Setup is repaired by sizing alone, since a new buffer would be timed without parasitics. Hold repair adds
# delay cells, which the slew bound of the ECO's constraints holds too.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {$hold_before < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_FLOOR)
}

# placement
# Cells that the round left alone are locked, so that only new and resized cells move, and these keep a site
# free on each side, so that none takes a neighbour's pin access. The detailed route can still stop on
# DRT-1231 at a register that no change reached (runs, Release 1.1), which flow/eco_route.sh mends.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
set_placement_padding -instances [get_cells $changed] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
    set farthest [expr {max($farthest, [um [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
  }
}
puts [format "eco: %d cells of the input moved, the farthest by %.2f um" $moved $farthest]

# The wires of every net whose pins changed or moved are taken out for the router.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

write_db $results/${output}_grt.odb
