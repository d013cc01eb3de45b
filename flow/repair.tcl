set input 6_place.odb
source [file dirname [info script]]/load.tcl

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
