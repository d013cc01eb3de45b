set input 8_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# layer adjustments
# FLOW_LAYER_ADJUSTMENTS lists each routing layer with the share of its tracks held back from global routing.
# The lower layers carry the cells' pin access, so they give up more.
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $results/9_grt_congestion.rpt -allow_congestion -verbose

# repair against the routed estimate
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_grt_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
# The congestion report holds the final route's overflow only, and is absent when there is none.
file delete $results/9_grt_congestion.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_grt_congestion.rpt -allow_congestion
check_placement

# antennas
# The kit has no antenna rules and no diode cell, so repair by jumpers runs only if the check finds a violation.
if {[check_antennas]} {
  repair_antennas -jumper_only
  check_antennas
}

estimate_parasitics -global_routing
set report_name 9_grt
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl

write_db $results/9_grt.odb
