set input 3_tapcell.odb
source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, straps and the bump mesh
# M9 carries VDD and VSS straps 20 um apart, so that each rail has a strap under every bump of its 40 um array.
# The M9 straps are the quad's supply pins.
# The drop analysis gives each engine copy's whole current to the middle of each of its M6 supply straps, on the
# copy's centre line. With M8 straps 40 um apart and M7 straps only every 10.8 um, the quad's third pass read
# 4.80% there against 1.6% (runs, Quad third pass). A trial of grids on the quad's power stage, with the engines'
# current alone, read 4.57% for that grid, 2.67% with M8 straps every 5 um for each rail, 1.96% with an M7 pair
# over each copy's centre line as well and M8 at 10 um, and 1.07% with both (runs, Quad fourth pass). M8 carries
# no signals, so its straps cost no routing; the centre pair takes two M7 tracks' worth over each copy. The lumped
# figure is no upper bound: with each copy's current on its M6 pins where its cells draw it, the quad's drop there
# is 1.15% on VDD and 1.31% on VSS (make check-level-drop, on the fourth pass).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mte_engine"} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centres [lsort -integer -unique $centres]
if {[llength $centres] != 2} { error "pdn: expected the engines in two columns, found centres at $centres" }
set centre_width 0.544
set centre_pitch [expr {double([lindex $centres 1] - [lindex $centres 0]) / $dbu}]
set centre_offset [expr {double([lindex $centres 0] - [$core xMin]) / $dbu - $centre_width / 2}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.7
add_pdn_stripe -grid core -layer M7 -width $centre_width -spacing 0.4 -pitch $centre_pitch -offset $centre_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 9.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines
# Each engine's supply pins are its M6 straps, which the quad's M7 straps cross.
define_pdn_grid -name engines -voltage_domains Core -macro -cells mte_engine -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen

source [file dirname [info script]]/check_supplies.tcl

# bump feed points
# The bumps stand on each rail's M9 straps in rows 40 um apart, the VSS rows 9.2 um above the core's lower edge
# and the VDD rows 20 um above them. Their feed points lie on the M9 strap under the 16 um pad, at its centre
# and 6 um to either side.
set feeds [open $results/bumps.tsv w]
puts $feeds "net\tlayer\tx\ty"
foreach name {VDD VSS} first {29.2 9.2} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M9"} { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  for {set y [expr {[$core yMin] + round($first * $dbu)}]} {$y + 8 * $dbu <= [$core yMax]} {incr y [expr {40 * $dbu}]} {
    lappend rows $y
  }
  foreach x [lsort -integer -unique $columns] {
    foreach y $rows {
      foreach offset {-6.0 0.0 6.0} {
        puts $feeds [format "%s\tM9\t%.3f\t%.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $offset}]]
      }
    }
  }
}
close $feeds

write_db $results/4_pdn.odb
