set input 7_repair.odb
source [file dirname [info script]]/load.tcl

# tree
source $::env(FLOW_CLOCK_TREE)
estimate_parasitics -placement
detailed_placement

# constraints against the built tree
# The port delays count from the registers' mean clock arrival, which exists only now, so the constraints are
# read again with propagated clocks before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file dirname [info script]]/clock_report.tcl

# timing repair at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement

set report_name 8_cts
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl

write_db $results/8_cts.odb
