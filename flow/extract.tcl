set stage $::env(FLOW_EXTRACT)
set input $stage.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# parasitics
# The kit has one set of extraction rules, so every corner's file holds the same values. The database is not
# written here, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${stage}_extracted.spef
foreach corner $::env(FLOW_SPEF_CORNERS) {
  file copy -force $results/${stage}_extracted.spef $results/${stage}_$corner.spef
}
file delete $results/${stage}_extracted.spef
foreach corner $corners {
  read_spef -corner $corner $results/${stage}_$corner.spef
}

set report_name $::env(FLOW_REPORT)
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
