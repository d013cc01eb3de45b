set name $::env(CHECK_NAME)
set input $::env(CHECK_DATABASE)
set slvt_limit 28.0
set utilization_limit 70.0
set plain_channel_limit 10.0

proc result {passed figure} {
  puts "CHECK $::name [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

# design
# A DEF stands in for a database in the test cases, read over the kit's LEFs and the case's own.
if {![file exists $input]} { result 0 "cannot run: no database $input" }
if {[file extension $input] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} { result 0 "cannot run: $input holds no design" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_names [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : "mte_engine"}]

# cells by kind
# Fillers and decaps of a final database take no share of cells or area, and tap cells take area only.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in $partition_names} {
      lappend partitions $inst
      set partition_area [expr {$partition_area + $area}]
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { result 0 "cannot run: no standard cells in $input" }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set failures {}

# threshold voltage
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $slvt_limit} { lappend failures [format "SLVT %.1f%% over %.0f%%" $slvt_share $slvt_limit] }

# utilization
# Cells and macros over the core. The engine copies fill most of the quad, so there the cells are held to the
# ceiling over the area outside the copies.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $partitions]} {
  set judged [expr {100.0 * ($cell_area + $macro_area - $partition_area) / ($core_area - $partition_area)}]
  set utilization_text [format "utilization %.1f%% (%.1f%% outside the partitions)" $utilization $judged]
} else {
  set judged $utilization
  set utilization_text [format "utilization %.1f%%" $utilization]
}
if {$judged > $utilization_limit} { lappend failures [format "utilization %.1f%% over %.0f%%" $judged $utilization_limit] }

# channels between partitions
# A gap between two facing partitions narrower than the spine's minimum of 43.2 um is a plain channel, and a
# plain channel must stay under the limit. Logic placed in one is counted but not judged.
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}
set region_minimum 43.2
set plain 0
set widest 0.0
set logic 0
for {set first 0} {$first < [llength $partitions]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $partitions]} {incr second} {
    set a [[lindex $partitions $first] getBBox]
    set b [[lindex $partitions $second] getBBox]
    if {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
      set x_low [expr {max([$a xMin], [$b xMin])}]
      set x_high [expr {min([$a xMax], [$b xMax])}]
      set y_low [expr {min([$a yMax], [$b yMax])}]
      set y_high [expr {max([$a yMin], [$b yMin])}]
      set width [expr {double($y_high - $y_low) / $dbu}]
    } elseif {[overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
      set x_low [expr {min([$a xMax], [$b xMax])}]
      set x_high [expr {max([$a xMin], [$b xMin])}]
      set y_low [expr {max([$a yMin], [$b yMin])}]
      set y_high [expr {min([$a yMax], [$b yMax])}]
      set width [expr {double($x_high - $x_low) / $dbu}]
    } else {
      continue
    }
    if {$width <= 0 || $width >= $region_minimum} continue
    incr plain
    set widest [expr {max($widest, $width)}]
    if {$width >= $plain_channel_limit} {
      lappend failures [format "plain channel %.3f um between %s and %s, limit %.0f um" $width \
        [[lindex $partitions $first] getName] [[lindex $partitions $second] getName] $plain_channel_limit]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
      if {![regexp {^(BUF|INV|HB|TAPCELL|TIE|FILL|DECAP)} [[$inst getMaster] getName]]} { incr logic }
    }
  }
}
set channel_text ""
if {[llength $partitions] > 1} {
  set channel_text [format ", %d plain channels up to %.3f um with %d logic cells in them" $plain $widest $logic]
}

set figure [format "%s: SLVT %.1f%% of %d cells, %s%s" [file tail $input] $slvt_share $cells $utilization_text $channel_text]
if {[llength $failures]} {
  result 0 "[join $failures {; }] ($figure)"
}
result 1 $figure
