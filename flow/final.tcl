# the last ECO round, the second unless the level names another
set input [expr {[info exists ::env(FLOW_ECO_FINAL)] ? $::env(FLOW_ECO_FINAL) : "10_eco2"}].odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# fill
# Plain fillers only, because decap cells placed after routing can break the spacing to the wires. Each threshold
# voltage has its own, since a gap takes the implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db $results/6_final.odb

# hand-off files
write_def $results/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
