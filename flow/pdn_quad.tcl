set input 3_tapcell.odb
source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, straps and the bump mesh
# M8 and M9 carry VDD and VSS straps 20 um apart, so that each rail has a strap under every bump of its 40 um
# array. The M9 straps are the quad's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 9.2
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
# A bump stands where an M9 strap crosses an M8 strap of its own net. Its feed points lie on the M9 strap under
# the 16 um pad, at its centre and 6 um to either side.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set feeds [open $results/bumps.tsv w]
puts $feeds "net\tlayer\tx\ty"
foreach name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
      if {$layer eq "M8"} { lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
  }
  foreach x [lsort -integer -unique $columns] {
    foreach y [lsort -integer -unique $rows] {
      foreach offset {-6.0 0.0 6.0} {
        puts $feeds [format "%s\tM9\t%.3f\t%.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $offset}]]
      }
    }
  }
}
close $feeds

write_db $results/4_pdn.odb
