set input $::env(CHECK_DATABASE)
set work $::env(CHECK_WORK)
set partition [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : "mte_engine"}]
set links spine_*

# design or abstract
# An abstract LEF stands for the partition itself, read over the kit's technology LEF alone.
if {![file exists $input]} { error "pin order: no input $input" }
if {[file extension $input] eq ".lef"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $input
  set master [[ord::get_db] findMaster $partition]
  if {$master eq "NULL"} { error "pin order: $input holds no macro $partition" }
  set design $partition
} else {
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "pin order: $input holds no design" }
  set design [$block getName]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
file mkdir $work

proc um {value} {
  return [format %.*f $::digits [expr {double($value) / $::dbu}]]
}

proc layers_of {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $names} { lappend names [$layer getName] }
  }
  return [join $names ,]
}

proc bounds_of {boxes} {
  set box [lindex $boxes 0]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach box [lrange $boxes 1 end] {
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  return $bounds
}

# pins by edge
# Each entry is {name direction layers x0 y0 x1 y1}. The offset is the pin centre's distance from the south end of
# a west or east edge and from the west end of a north or south edge, so the order runs south to north and west to east.
proc write_edges {path frame pins} {
  lassign $frame fx0 fy0 fx1 fy1
  set rows {}
  foreach pin $pins {
    lassign $pin name direction layers x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 <= $fx0} {
      set edge west
      set offset [expr {$y - $fy0}]
    } elseif {$x1 >= $fx1} {
      set edge east
      set offset [expr {$y - $fy0}]
    } elseif {$y0 <= $fy0} {
      set edge south
      set offset [expr {$x - $fx0}]
    } elseif {$y1 >= $fy1} {
      set edge north
      set offset [expr {$x - $fx0}]
    } else {
      set edge inside
      set offset 0
    }
    lappend rows [list $edge $offset $name $direction $layers [expr {$x - $fx0}] [expr {$y - $fy0}]]
  }
  set file [open $path w]
  puts $file [join {edge order pin direction layer offset x y} \t]
  foreach edge {west east south north inside} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $rows $edge]] {
      lassign $row edge offset name direction layers x y
      puts $file [join [list $edge [incr order] $name $direction $layers [um $offset] [um $x] [um $y]] \t]
    }
  }
  close $file
  return [llength $rows]
}

proc block_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} { error "pin order: [$bterm getName] has no pin" }
    lappend pins [list [$bterm getName] [$bterm getIoType] [layers_of $boxes] {*}[bounds_of $boxes]]
  }
  return $pins
}

# partition pins in its own N frame
if {$design eq $partition} {
  set pins {}
  if {[info exists master]} {
    set frame [list 0 0 [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set boxes {}
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      if {![llength $boxes]} { error "pin order: [$mterm getName] has no shape" }
      lappend pins [list [$mterm getName] [$mterm getIoType] [layers_of $boxes] {*}[bounds_of $boxes]]
    }
  } else {
    set die [$block getDieArea]
    set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set pins [block_pins $block]
  }
  set count [write_edges $work/${design}_pins.tsv $frame $pins]
  puts "pin order: $count pins of $design to $work/${design}_pins.tsv"
  exit 0
}

# top level pins
set die [$block getDieArea]
set count [write_edges $work/${design}_pins.tsv [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [block_pins $block]]
puts "pin order: $count pins of $design to $work/${design}_pins.tsv"

# spine side of a link
# A link net is followed through buffers that the flow put on it (BUF and HB cells on a net of two terminals), so that
# the path names every net between the partition pin and the first spine cell, and the ends are that cell's pins.
proc link_path {iterm} {
  set from $iterm
  set path {}
  while {1} {
    set net [$from getNet]
    if {$net eq "NULL"} { return [list $path {}] }
    lappend path [$net getName]
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $from} { lappend others $other }
    }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    set next ""
    if {[llength $others] == 1 && ![llength $ports] && [llength $path] < 16} {
      set inst [[lindex $others 0] getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set signals {}
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getSigType] ni {POWER GROUND} && $pin ne [lindex $others 0]} { lappend signals $pin }
        }
        if {[llength $signals] == 1} { set next [lindex $signals 0] }
      }
    }
    if {$next eq ""} {
      set ends [lmap other $others { string cat [[$other getInst] getName] / [[$other getMTerm] getName] }]
      return [list $path [concat $ends $ports]]
    }
    set from $next
  }
}

# partition copies in top level coordinates
set file [open $work/${design}_copies.tsv w]
puts $file [join {instance orientation x0 y0 x1 y1 pin direction layer x y net path ends} \t]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend copies [$inst getName] }
}
set rows 0
foreach name [lsort -dictionary $copies] {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  set placement [list [$inst getName] [$inst getOrient] [um [$outline xMin]] [um [$outline yMin]] \
    [um [$outline xMax]] [um [$outline yMax]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set box [$iterm getBBox]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set path -
    set ends -
    if {[string match $links [$mterm getName]]} {
      lassign [link_path $iterm] path ends
      set path [expr {[llength $path] ? [join $path ,] : "-"}]
      set ends [expr {[llength $ends] ? [join $ends ,] : "-"}]
    }
    lappend pins [concat $placement [list [$mterm getName] [$mterm getIoType] [layers_of $boxes] \
      [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
      $net_name $path $ends]]
  }
  foreach row [lsort -dictionary -index 6 $pins] {
    puts $file [join $row \t]
    incr rows
  }
}
close $file
puts "pin order: $rows pins of [llength $copies] copies of $partition to $work/${design}_copies.tsv"
