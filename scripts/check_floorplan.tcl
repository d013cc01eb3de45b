set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
read_db $results/$::env(FLOW_CHECK_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# The engine starts at its target of cells and macros over the core, or up to 2.5 points below it, which is what
# rounding the outline up to the 2.16 um grid can take. The quad's cells start at no more than its target over
# the area outside the engines. Neither level may grow past its ceiling by the placed database.
set target $::env(FLOW_UTILIZATION)
set ceiling $::env(FLOW_UTILIZATION_CEILING)
set stat [open $results/synth_stat.rpt]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read $stat] -> synthesized
close $stat
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
}
if {$design eq "mte_engine"} {
  set start [expr {$synthesized / $core_area}]
  set placed [expr {$used / $core_area}]
  set start_ok [expr {$start >= $target - 0.025 && $start <= $target + 0.005}]
} else {
  set start [expr {$synthesized / ($core_area - $macro_area)}]
  set placed [expr {($used - $macro_area) / ($core_area - $macro_area)}]
  set start_ok [expr {$start <= $target + 0.01}]
}
if {!$start_ok} {
  fail [format "utilization at the start %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $target}]]
} else {
  pass [format "utilization at the start %.1f%%" [expr {100 * $start}]]
}
if {$placed > $ceiling} {
  fail [format "utilization after placement %.1f%%, ceiling %.1f%%" [expr {100 * $placed}] [expr {100 * $ceiling}]]
} else {
  pass [format "utilization after placement %.1f%%" [expr {100 * $placed}]]
}

# macros and keep-outs
# Every macro sits inside the core on the M4 track grid, and no standard cell reaches into its halo.
set halo [expr {round(1.08 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is outside the core"
    incr bad
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
    incr bad
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
      incr bad
      break
    }
  }
  if {$bad > 20} break
}
if {!$bad} { pass "[llength $macros] macros inside the core and fixed, keep-outs clear" }

# macro orientation
proc by_master {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return $found
}
if {$design eq "mte_engine"} {
  # Each bank faces a bank of the other orientation across its lane channel, pins inward.
  set banks [by_master fakeram_256x64]
  set bad 0
  foreach bank $banks {
    set box [$bank getBBox]
    set orient [$bank getOrient]
    if {$orient ni {R0 MY}} {
      fail "[$bank getName] stands $orient"
      incr bad
      continue
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
      fail "[$bank getName] is off the M4 track grid"
      incr bad
    }
    set partner ""
    foreach other $banks {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} continue
      if {$orient eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < 20 * $dbu} { set partner $other }
      if {$orient eq "R0" && [$other getOrient] eq "MY" && [$box xMin] > [$other_box xMax] && [$box xMin] - [$other_box xMax] < 20 * $dbu} { set partner $other }
    }
    if {$partner eq ""} {
      fail "[$bank getName] has no bank facing its pins"
      incr bad
    }
    set north [expr {[$core yMax] - [$box yMax] < $dbu}]
    set south [expr {[$box yMin] - [$core yMin] < $dbu}]
    if {!$north && !$south} {
      fail "[$bank getName] stands along neither the north nor the south edge"
      incr bad
    }
  }
  foreach name {fakeregfile_128x64 fakeram7_256x32} {
    foreach inst [by_master $name] {
      if {[[$inst getBBox] xMin] - [$core xMin] > 0.3 * [$core dx]} {
        fail "[$inst getName] is not at the west end"
        incr bad
      }
    }
  }
  if {!$bad} { pass "[llength $banks] banks in facing pairs along the north and south edges, ring and queue at the west end" }
} else {
  # The engine copies stand NW N, NE FN, SW FS and SE S.
  set expected {0 {R0 west north} 1 {MY east north} 2 {MX west south} 3 {R180 east south}}
  set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [by_master mte_engine]]
  set bad 0
  if {[llength $engines] != 4} {
    fail "[llength $engines] engine copies"
    incr bad
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach engine $engines {
    if {![regexp {([0-3])$} [$engine getName] -> index]} continue
    lassign [dict get $expected $index] orient side half
    set box [$engine getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$engine getOrient] ne $orient} {
      fail "[$engine getName] stands [$engine getOrient], not $orient"
      incr bad
    }
    if {($side eq "west") != ($x < $middle_x) || ($half eq "north") != ($y > $middle_y)} {
      fail "[$engine getName] is not in the $half$side quarter"
      incr bad
    }
  }
  if {!$bad} { pass "four engine copies in N, FN, FS and S" }
}

# pin sides
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return "" }
  return [$pin getBBox]
}
proc side_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$design eq "mte_engine"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rules {
    core_* west {}
    spine_* east south
    clk east middle
    cfg_* east north
    rst_n east north
    scan_* east north
  }
} else {
  set rules {
    core0_* west north
    core2_* west south
    core1_* east north
    core3_* east south
    mesh_* north spine
    csr_* south spine
    clk south spine
    reg_clk south spine
    rst_n south spine
    reg_rst_n south spine
    scan_* south spine
  }
}
set bad 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach {pattern side where} $rules {
    if {[string match $pattern $name]} { set rule [list $side $where]; break }
  }
  if {$rule eq ""} {
    fail "port $name has no side"
    incr bad
    continue
  }
  lassign $rule side where
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name has no pin"
    incr bad
    continue
  }
  incr checked
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set actual [side_of $box]
  set ok [expr {$actual eq $side}]
  if {$design eq "mte_engine"} {
    if {$where eq "south" && $y >= $middle} { set ok 0 }
    if {$where eq "north" && $y <= $middle} { set ok 0 }
    if {$where eq "middle" && abs($y - $middle) > 2 * $dbu} { set ok 0 }
  } else {
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    if {$where eq "north" && $y <= $middle_y} { set ok 0 }
    if {$where eq "south" && $y >= $middle_y} { set ok 0 }
    if {$where eq "spine" && abs($x - $middle_x) > 0.15 * [$die dx]} { set ok 0 }
  }
  if {!$ok} {
    fail "port $name is on the $actual edge at ([format %.2f [um $x]], [format %.2f [um $y]]), not $side $where"
    incr bad
    if {$bad > 20} break
  }
}
if {!$bad} { pass "$checked ports on their sides" }

# routing layers
# Signals stay at or below the level's top layer, and no supply shape goes above the top supply layer.
set top [[$tech findLayer $::env(FLOW_TOP_LAYER)] getRoutingLevel]
set top_supply [[$tech findLayer $::env(FLOW_TOP_SUPPLY_LAYER)] getRoutingLevel]
set bad 0
if {[$block getMaxRoutingLayer] != $top} {
  fail "the flow routes up to level [$block getMaxRoutingLayer], not $::env(FLOW_TOP_LAYER)"
  incr bad
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top}]
      if {$level > $limit} {
        fail "pin of [$bterm getName] on [[$box getTechLayer] getName]"
        incr bad
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_supply} {
        fail "[$net getName] has a shape on [$layer getName]"
        incr bad
        break
      }
    }
  }
}
if {!$bad} { pass "signals to $::env(FLOW_TOP_LAYER), supplies to $::env(FLOW_TOP_SUPPLY_LAYER)" }

# scan chains
# Each chain is traced from its scan_in port through buffers, scan inputs and flop outputs to its scan_out port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
# The scan loads that a net reaches through buffers, and whether it reaches the chain's scan_out port.
proc chain_step {net port} {
  set found {}
  set ended 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set ended 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_mux_* [$inst getName]] && $pin eq "A1"} {
        lappend found [list mux $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      }
    }
  }
  return [list $ended $found]
}
# the flop that a scan mux feeds, through any hold buffers
proc flop_behind {mux} {
  set net [[$mux findITerm Y] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "check: [$mux getName] feeds no flop"
}
set scan_max $::env(FLOW_SCAN_MAX)
set on_chain [dict create]
set bad 0
foreach {domain first last} $::env(FLOW_SCAN_CHAINS) {
  for {set index $first} {$index <= $last} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $index has no ports"
      incr bad
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL"} break
      lassign [chain_step $net "scan_out\[$index\]"] ended next
      if {$ended || [llength $next] != 1} break
      lassign [lindex $next 0] kind inst bit
      switch $kind {
        block { set net [[$inst findITerm "scan_out\[$bit\]"] getNet] }
        mux { set inst [flop_behind $inst] }
      }
      if {$kind in {flop mux}} {
        set flop_domain [clock_source [$inst findITerm CLK]]
        if {$flop_domain ne $domain} {
          fail "chain $index reaches [$inst getName] on $flop_domain"
          incr bad
        }
        if {[dict exists $on_chain [$inst getName]]} {
          fail "[$inst getName] is on two chains"
          incr bad
          break
        }
        dict set on_chain [$inst getName] $index
        incr length
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {!$ended} {
      fail "chain $index breaks after $length flops"
      incr bad
    } elseif {$length > $scan_max} {
      fail "chain $index holds $length flops, more than $scan_max"
      incr bad
    } else {
      pass "chain $index on $domain holds $length flops"
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $cell]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
    incr bad
    if {$bad > 20} break
  }
}
if {!$bad} { pass "all $flops flops on scan" }

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
