# gated branches by hand
# The tree builder balances the branches behind clock gates coarsely, and their flops arrive up to 35 ps before
# the ungated ones. A gate whose flops are early by more than half a delay buffer gets delay buffers in front of
# its clock pin, as many as the first one's delay gives.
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
proc delay_gate {gate count} {
  set clock [$gate findITerm CLK]
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$::delays]
    set net [odb::dbNet_create $::block clock_delay_net_$::delays]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    $clock disconnect
    $clock connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr ::delays
  }
}
set delays 0
set_propagated_clock [all_clocks]
set offsets [gated_offsets]
set earliest ""
dict for {gate offset} $offsets {
  if {$earliest eq "" || $offset < [dict get $offsets $earliest]} { set earliest $gate }
}
if {$earliest ne "" && [dict get $offsets $earliest] < -8} {
  delay_gate $earliest 1
  set step [expr {[dict get [gated_offsets] $earliest] - [dict get $offsets $earliest]}]
  dict for {gate offset} $offsets {
    set count [expr {int(round(-$offset / $step)) - ($gate eq $earliest)}]
    if {$count > 0} { delay_gate $gate $count }
  }
  puts [format "clock: %d delay buffers in front of clock gates, %.1f ps each" $delays $step]
}
