set input 4_pdn.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "scan: no cell $name" }
  return $found
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The nearest clock gate behind a clock pin, through buffers, or none for an ungated flop.
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [$inst getName] }
    if {![string match BUF* $cell]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# flip-flops by clock domain
# Every flop must be a DFFHQN, which has an SDFH twin, or a DFFASRHQN, which gets a scan mux in front of D.
set flops [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* $cell]} continue
  if {![regexp {^(DFFHQN|DFFASRHQN)x[0-9]_ASAP7_75t_(L|R|SL)$} $cell]} {
    error "scan: [$inst getName] is a $cell, which has no scan form here"
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} { error "scan: the clock of [$inst getName] comes from no input port" }
  dict lappend flops $domain [$inst getName]
  set gate [clock_gate [$inst findITerm CLK]]
  dict set gates [$inst getName] [expr {$gate eq "" ? [$inst getName] : $gate}]
}

# synchronizer first stages
# A first stage samples a flop of another domain, through inverters or buffers at most, or a constant with its
# reset from a port. No chain may end on one.
proc source_cell {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set first_stages {}
dict for {domain names} $flops {
  foreach name $names {
    set inst [$block findInst $name]
    set source [source_cell [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} continue
    set master [$source getMaster]
    if {[string match TIE* [$master getName]]} {
      lappend first_stages $name
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      if {[clock_source [$source findITerm CLK]] ne $domain} { lappend first_stages $name }
    }
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: scan_en drives nothing" }

# swap to scan flops
# The scan input of each flop is recorded as the pin that its chain predecessor drives.
set scan_input [dict create]
set count 0
dict for {domain names} $flops {
  foreach name $names {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    regexp {^(DFFHQN|DFFASRHQN)x([0-9])_ASAP7_75t_(L|R|SL)$} $cell -> kind size vt
    if {$kind eq "DFFHQN"} {
      # The scan twin has two more pins, so it replaces the flop under the same name.
      set nets {}
      foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [master SDFHx${size}_ASAP7_75t_$vt] $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
      }
      [$inst findITerm SE] connect $scan_enable
      dict set scan_input $name [$inst findITerm SI]
    } else {
      set mux [odb::dbInst_create $block [master AO22x1_ASAP7_75t_L] scan_mux_$count]
      set data [odb::dbNet_create $block scan_mux_net_$count]
      set d [$inst findITerm D]
      set functional [$d getNet]
      $d disconnect
      [$mux findITerm B1] connect $functional
      [$mux findITerm A2] connect $scan_enable
      [$mux findITerm Y] connect $data
      $d connect $data
      dict set scan_input $name [$mux findITerm A1]
      incr count
    }
  }
}
puts "scan: $count scan muxes in front of flops with an asynchronous reset"

# rough placement for the stitch
# A quick global placement gives each flop a location. The place stage starts again from scratch.
global_placement -density 0.6 -overflow 0.3 -pad_left 1 -pad_right 1

# scan enable tree
# scan_en reaches every flop, so it gets a tree of buffers by location here rather than one net of some 8,000
# pins, which timing-driven placement cannot buffer (RSZ-2008). Groups of at most 24 pins, split at the median
# of their longer side, get a BUFx4 at their centre, and the buffers are grouped again until 16 are left. Each
# group with scan muxes also gets the inverter that selects their functional input.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set points {}
  foreach iterm $iterms { lappend points [concat [list $iterm] [centre $iterm]] }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set level 0
set buffers 0
while {[llength $loads] > 16} {
  set next {}
  foreach group [split_groups $loads [expr {$level ? 16 : 24}]] {
    set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_L] scan_enable_buffer_$buffers]
    set net [odb::dbNet_create $block scan_enable_net_$buffers]
    [$buffer findITerm Y] connect $net
    set muxes {}
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      if {[string match scan_mux_* [[$iterm getInst] getName]]} { lappend muxes [$iterm getInst] }
    }
    if {[llength $muxes]} {
      set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_L] scan_enable_inverter_$buffers]
      set inverted [odb::dbNet_create $block scan_enable_n_$buffers]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      foreach mux $muxes { [$mux findITerm B2] connect $inverted }
      place_at_centre $inverter $group
    }
    place_at_centre $buffer $group
    lappend next [$buffer findITerm A]
    incr buffers
  }
  foreach iterm $next { $iterm connect $scan_enable }
  set loads $next
  incr level
}
puts "scan: $buffers buffers in $level levels on scan_en"

# chains
proc band_order {located band} {
  set path {}
  foreach entry $located {
    lassign $entry name x y
    set row [expr {-$y / $band}]
    lappend path [list $name $row [expr {$row % 2 ? -$x : $x}]]
  }
  # lsort is stable, so the second sort keeps the order within a band
  set path [lsort -integer -index 2 $path]
  set path [lsort -integer -index 1 $path]
  return [lmap entry $path {lindex $entry 0}]
}

# FLOW_SCAN_CHAINS lists each domain with its first and last chain index, for example "clk 0 7".
set report [open $results/scan_chains.rpt w]
set order [open $results/scan_chains.txt w]
foreach {domain first last} $::env(FLOW_SCAN_CHAINS) {
  if {![dict exists $flops $domain]} { error "scan: no flops on $domain" }
  set chains [expr {$last - $first + 1}]

  # location of every flop
  set located {}
  foreach name [dict get $flops $domain] {
    set box [[$block findInst $name] getBBox]
    lappend located [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Chain k takes the k-th strip from the west. It runs through the strip's clock gate groups in bands of 4 um
  # from north to south, alternately eastwards and westwards, and through each group's flops in the same way.
  # A shift path from one gated branch to another sees their skew and needs hold buffers, so the flops behind
  # one gate follow one another. An ungated flop is a group of its own.
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set band [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  for {set k 0} {$k < $chains} {incr k} {
    set from [expr {$k * $total / $chains}]
    set to [expr {($k + 1) * $total / $chains - 1}]
    set groups [dict create]
    foreach entry [lrange $located $from $to] {
      dict lappend groups [dict get $gates [lindex $entry 0]] $entry
    }
    set centres {}
    dict for {gate members} $groups {
      set x 0
      set y 0
      foreach entry $members {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      lappend centres [list $gate [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set names {}
    foreach gate [band_order $centres $band] {
      lappend names {*}[band_order [dict get $groups $gate] $band]
    }

    # never end on a first stage
    set end [expr {[llength $names] - 1}]
    while {$end > 0 && [lindex $names $end] in $first_stages} { incr end -1 }
    if {$end < [llength $names] - 1} {
      set names [concat [lrange $names 0 [expr {$end - 1}]] [lrange $names [expr {$end + 1}] end] [list [lindex $names $end]]]
    }

    # stitch
    set index [expr {$first + $k}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port pair for chain $index" }
    set previous [$scan_in getNet]
    foreach name $names {
      set inst [$block findInst $name]
      [dict get $scan_input $name] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block scan_net_$name]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # The RTL ties the chain's output low. The port moves onto the last flop's output, and the tie and its
    # buffer go once they drive nothing.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set driver [lindex [$tied getITerms] 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
      set tied $next
    }

    puts $report [format "%-14s %-8s %5d  %s .. %s" "scan_in\[$index\]" $domain [llength $names] [lindex $names 0] [lindex $names end]]
    puts $order "chain $index $domain [llength $names]"
    foreach name $names { puts $order "  $name" }
  }
}
close $report
close $order

# Every flop must now be on a chain.
dict for {domain names} $flops {
  foreach name $names {
    if {[[dict get $scan_input $name] getNet] eq "NULL"} { error "scan: $name on $domain is on no chain" }
  }
}

write_db $results/5_scan.odb
