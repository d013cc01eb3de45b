set work $::env(CHECK_WORK)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# engine cells and supply pins, in its own frame
if {$::env(CHECK_PART) eq "engine"} {
  set cells [open $work/engine_cells.tsv w]
  puts $cells "instance\tx0\ty0\tx1\ty1"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $cells "[string map {\\ {}} [$inst getName]]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  close $cells
  set pins [open $work/engine_pins.tsv w]
  puts $pins "net\tlayer\tx0\ty0\tx1\ty1"
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $pins "[$port getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      }
    }
  }
  close $pins
  puts "cells written"
  exit 0
}

set net_name $::env(CHECK_NET)
set volts $::env(CHECK_VOLTS)
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no net $net_name in $::env(CHECK_DATABASE)" }

# kit resistances
# Metals come in ohm per um at the layer's minimum width, cuts in ohm per cut.
foreach {name ohms} $::env(CHECK_METAL_OHMS) {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$ohms * [$layer getWidth] / double($dbu)}]
}
foreach {name ohms} $::env(CHECK_CUT_OHMS) {
  [$tech findLayer $name] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# quad cells at their sign-off power
set watts [dict create]
set table [open $::env(CHECK_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
set scene [sta::cmd_scene]
set engines {}
set unpowered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mte_engine"} {
    lappend engines $inst
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
  } else {
    incr unpowered
  }
}
puts "quad cells without power: $unpowered"
if {![llength $engines]} { error "no mte_engine instance in $::env(CHECK_DATABASE)" }

# V6 stacks of the net
set cuts {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getName] ne "M6"} continue
    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
set cuts [lsort -integer -index 0 $cuts]

# engine current along each pin
# Each line gives a pin's centre in the engine's frame, the first bin's left edge and the watts of each bin along it.
set bands [dict create]
set map [open $::env(CHECK_BANDS)]
gets $map header
set bin [lindex $header 1]
while {[gets $map line] >= 0} {
  dict set bands [lindex $line 0] [lrange $line 1 end]
}
close $map

# engine pins cut into tiles
# Each M6 pin is split midway between its V6 stacks, and each share again into pieces of at most one step, so
# that the engine's current enters along the whole pin where its cells draw it.
set step [expr {round($::env(CHECK_STEP) * $dbu)}]
set connections [open $work/connections_$net_name.tsv w]
puts $connections "copy\torient\tpin_y\tpin_x0\tpin_x1\tconnections\tx"
set pieces {}
set sizes [dict create]
set unconnected 0
foreach inst $engines {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set tiles {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
      } else {
        incr x0 [$box xMin]
        incr x1 [$box xMin]
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
      } elseif {$orient in {R0 MY}} {
        incr y0 [$box yMin]
        incr y1 [$box yMin]
      } else {
        error "[$inst getName] is placed $orient"
      }
      set xs {}
      foreach cut $cuts {
        lassign $cut x cut_y0 cut_y1
        if {$x >= $x0 && $x <= $x1 && $cut_y0 < $y1 && $cut_y1 > $y0} { lappend xs $x }
      }
      puts $connections [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%s" [$inst getName] $orient \
        [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [llength $xs] \
        [join [lmap x $xs {format %.3f [expr {$x / double($dbu)}]}] ,]]
      if {![llength $xs]} {
        incr unconnected
        continue
      }
      set bounds [list $x0]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] { lappend bounds [expr {($left + $right) / 2}] }
      lappend bounds $x1
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {![dict exists $bands $centre]} {
        error "no current map for the $net_name pin at [expr {$centre / double($dbu)}]"
      }
      lassign [dict get $bands $centre] start
      set row [lrange [dict get $bands $centre] 1 end]
      foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
        set parts [expr {max(1, int(ceil(($right - $left) / double($step))))}]
        set edge $left
        for {set part 1} {$part <= $parts} {incr part} {
          set next [expr {$left + ($right - $left) * $part / $parts}]
          if {$orient in {MY R180}} {
            set from [expr {[$box xMax] - $next}]
            set to [expr {[$box xMax] - $edge}]
          } else {
            set from [expr {$edge - [$box xMin]}]
            set to [expr {$next - [$box xMin]}]
          }
          set watts 0.0
          for {set index [expr {max(0, ($from - $start) / $bin)}]} {$index < [llength $row]} {incr index} {
            set low [expr {$start + $index * $bin}]
            if {$low >= $to} break
            set overlap [expr {min($to, $low + $bin) - max($from, $low)}]
            set watts [expr {$watts + [lindex $row $index] * $overlap / double($bin)}]
          }
          lappend tiles [list $edge $y0 [expr {$next - $edge}] [expr {$y1 - $y0}] $watts]
          dict set sizes "[expr {$next - $edge}] [expr {$y1 - $y0}]" 1
          set edge $next
        }
      }
    }
  }
  lappend pieces [list [$inst getName] $tiles]
}
close $connections
if {$unconnected} {
  puts "unconnected pins: $unconnected"
  exit 0
}

# tile masters
# The masters are read from a LEF so that the timing network knows their cells, which the solver asks for.
set lef [open $work/tiles_$net_name.lef w]
puts $lef "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
foreach size [dict keys $sizes] {
  lassign $size width height
  set macro level_tile_${net_name}_${width}_$height
  set width [expr {$width / double($dbu)}]
  set height [expr {$height / double($dbu)}]
  puts $lef "MACRO $macro\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [$net getSigType]] ;\n    PORT"
  puts $lef "      LAYER M6 ;\n        RECT 0 0 $width $height ;\n    END\n  END $net_name\nEND $macro\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $work/tiles_$net_name.lef

# engine current on the tiles
# The engines leave with their pins, and the tiles take their place on the same M6 shapes.
foreach inst $engines { odb::dbInst_destroy $inst }
set db [ord::get_db]
set count 0
foreach entry $pieces {
  lassign $entry copy tiles
  set total 0.0
  foreach tile $tiles {
    lassign $tile x y width height watts
    set master [$db findMaster level_tile_${net_name}_${width}_$height]
    set inst [odb::dbInst_create $block $master ${copy}_level_[incr count]]
    $inst setOrigin $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm $net_name] connect $net
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
  }
  puts [format "engine power on the tiles: %s %.4f mW" $copy [expr {1000 * $total}]]
}
puts "tiles: $count"

# bump feed points as the net's only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net level_feed] }
set pin [odb::dbBPin_create $port]
set half [expr {round($::env(CHECK_FEED_SIZE) * $dbu / 2)}]
set feeds [open $::env(CHECK_BUMPS)]
gets $feeds
set points 0
while {[gets $feeds line] >= 0} {
  lassign [split $line \t] name layer x y
  if {$name ne $net_name} continue
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  incr points
}
close $feeds
if {!$points} { error "no feed point of $net_name in $::env(CHECK_BUMPS)" }
$pin setPlacementStatus FIRM
puts "feed points: $points"

analyze_power_grid -net $net_name -voltage_file $work/voltage_$net_name.csv
puts "analysis done"
