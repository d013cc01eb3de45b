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

# repeaters on nets with room
# A net whose setup slack keeps FLOW_REPAIR_SLEW_ROOM is held to FLOW_REPAIR_MAX_SLEW here, where a repeater costs
# no timing and can still be placed well. The other nets are kept out with dont_touch and stay at the kit's bound,
# because a tight bound on the spine's select nets strung them with buffers and cost setup (runs, Quad third pass).
if {[info exists ::env(FLOW_REPAIR_MAX_SLEW)] && $::env(FLOW_REPAIR_MAX_SLEW) ne ""} {
  set held {}
  foreach net [get_nets -hierarchical *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} continue
    set slack [get_property [lindex $drivers 0] slack_max]
    if {$slack eq "" || $slack < $::env(FLOW_REPAIR_SLEW_ROOM)} {
      lappend held $net
    }
  }
  set_dont_touch $held
  set_max_transition $::env(FLOW_REPAIR_MAX_SLEW) [current_design]
  puts "repair: [llength $held] nets within $::env(FLOW_REPAIR_SLEW_ROOM) ps of setup slack kept at the kit's slew bound"
  repair_design -slew_margin 0 -cap_margin 10
  unset_dont_touch $held
  set_max_transition 320 [current_design]
}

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
