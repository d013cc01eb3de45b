# gated branches by hand
# The tree builder hangs the clock gates on a tree of their own and balances the branches behind them coarsely,
# so that a gate's flops arrive up to 30 ps before or after the ungated ones. Each gate's flops are measured
# against the mean of the ungated flops of their clock. A late gate moves up one level of the gate tree, and an
# early one gets delay buffers in front of its clock pin, chosen by their measured delay.
proc gated_offsets {} {
  estimate_parasitics -placement
  set offsets [dict create]
  foreach clock [all_clocks] {
    dict for {gate offset} [clock_offsets [get_name $clock]] {
      dict set offsets $gate $offset
    }
  }
  return $offsets
}
proc clock_offsets {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $gate [get_property $pin arrival_max_rise]
  }
  if {![dict exists $groups ""]} { return {} }
  set free [dict get $groups ""]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set offsets [dict create]
  dict for {gate arrivals} $groups {
    if {$gate eq ""} continue
    dict set offsets $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
  }
  return $offsets
}
proc gate_arrival {gate} {
  return [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
}
proc delay_gate {gate master} {
  set clock [$gate findITerm CLK]
  set buffer [odb::dbInst_create $::block $master clock_delay_$::delays]
  set net [odb::dbNet_create $::block clock_delay_net_$::delays]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr ::delays
  return $buffer
}
proc nearest_cell {delay} {
  set best ""
  foreach {master cell_delay} $::delay_cells {
    if {$best eq "" || abs($cell_delay - $delay) < abs($best_delay - $delay)} {
      set best $master
      set best_delay $cell_delay
    }
  }
  return $best
}
set delays 0
set_propagated_clock [all_clocks]
set offsets [gated_offsets]

# late gates one level up
set raised 0
dict for {gate offset} $offsets {
  if {$offset < 8} continue
  set clock [$gate findITerm CLK]
  set input NULL
  foreach candidate [[$clock getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set input [[$candidate getInst] findITerm A] }
  }
  if {$input eq "NULL" || [[$input getNet] getBTerms] ne ""} continue
  $clock disconnect
  $clock connect [$input getNet]
  incr raised
}
if {$raised} { set offsets [gated_offsets] }
puts "clock: $raised late clock gates moved up one level"

# delay cells measured in place
# Each candidate stands in turn in front of the earliest gate. Their delays differ by drive and threshold
# voltage, from about 16 to 34 ps, which sets the steps that the gates can be delayed by.
set earliest ""
dict for {gate offset} $offsets {
  if {$earliest eq "" || $offset < [dict get $offsets $earliest]} { set earliest $gate }
}
set delay_cells {}
if {$earliest ne "" && [dict get $offsets $earliest] < -8} {
  set before [gate_arrival $earliest]
  foreach name {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    set buffer [delay_gate $earliest [[ord::get_db] findMaster $name]]
    estimate_parasitics -placement
    lappend delay_cells [$buffer getMaster] [expr {[gate_arrival $earliest] - $before}]
    set clock [$earliest findITerm CLK]
    set net [$clock getNet]
    $clock disconnect
    $clock connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set delays 0
  set sorted [lsort -real [dict values $delay_cells]]
  set shortest [lindex $sorted 0]
  set longest [lindex $sorted end]
  puts [format "clock: delay cells from %.1f to %.1f ps" $shortest $longest]
}

# delay buffers in front of early gates
# A gate early by more than half the shortest cell gets as few buffers as the longest cell allows, each the cell
# nearest to its share of the offset.
set delayed [dict create]
if {[llength $delay_cells]} {
  dict for {gate offset} $offsets {
    if {-$offset < $shortest / 2} continue
    set count [expr {int(ceil(-$offset / $longest))}]
    for {set index 0} {$index < $count} {incr index} {
      dict lappend delayed $gate [delay_gate $gate [nearest_cell [expr {-$offset / $count}]]]
    }
  }
  detailed_placement

  # trim after legal placement
  # Legalizing moves the buffers off the gate, which changes their delay by a few ps. The last buffer in
  # front of a gate that is still off by more than 3 ps is swapped for the cell that comes nearest.
  set trimmed 0
  set offsets [gated_offsets]
  dict for {gate buffers} $delayed {
    set offset [dict get $offsets $gate]
    if {abs($offset) <= 3} continue
    set buffer [lindex $buffers end]
    set master [nearest_cell [expr {[dict get $delay_cells [$buffer getMaster]] - $offset}]]
    if {$master ne [$buffer getMaster]} {
      $buffer swapMaster $master
      incr trimmed
    }
  }
  puts [format "clock: %d delay buffers in front of %d clock gates, %d trimmed" $delays [dict size $delayed] $trimmed]
}
