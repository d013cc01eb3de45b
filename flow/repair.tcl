set input 6_place.odb
source [file dirname [info script]]/load.tcl

# tie cells
# Synthesis gives each constant a single tie cell for the whole block, some 2,500 pins on one net that repair
# leaves alone, so every load gets a tie cell of its own beside it.
foreach cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  set port [get_name [lindex [get_lib_pins */$cell/*] 0]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

estimate_parasitics -placement

# electrical repair
repair_design -slew_margin 10 -cap_margin 10

# timing repair at both corners
# Setup is repaired against ss and hold against both corners, with 10 ps kept for the tree still to come.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement

set report_name 7_repair
source [file dirname [info script]]/report.tcl

write_db $results/7_repair.odb
