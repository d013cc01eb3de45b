# The engine's layout for the picture of release 1.1, with a list of the cells that the ECO added
set input 6_final.odb
source flow/load.tcl

write_def $results/image.def
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $results/image_cells.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $out [format "%s\t%.3f\t%.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out
