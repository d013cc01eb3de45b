set input 5_scan.odb
source [file dirname [info script]]/load.tcl

# every endpoint constrained
# check_setup only warns, so the flow stops on anything that it reports. The asynchronous inputs are bounded by
# set_max_delay in place of an input delay, and their lines are left out.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set findings {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line in $::env(FLOW_ASYNC_INPUTS) || [string match "*input ports missing set_input_delay*" $line]} continue
  lappend findings $line
}
if {[llength $findings]} { error "constraints: [join $findings {, }]" }

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# registers held in place during global placement
set block [ord::get_db_block]
set held {}
if {$::env(FLOW_PLACE_HELD) ne ""} {
  source $::env(FLOW_PLACE_HELD)
}

# global placement
global_placement -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# legal placement
detailed_placement
check_placement

estimate_parasitics -placement
set report_name 6_place
source [file dirname [info script]]/report.tcl

write_db $results/6_place.odb
