set input 9_grt.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Detailed routing starts only from a global route without overflow.
if {[file exists $results/9_grt_congestion.rpt] && [file size $results/9_grt_congestion.rpt] > 0} {
  error "route: the global route has overflow, see 9_grt_congestion.rpt"
}
if {![grt::have_routes]} {
  error "route: 9_grt.odb holds no global route"
}

detailed_route -output_drc $results/10_route_drc.rpt -output_maze $results/10_route_maze.log \
  -droute_end_iter 64 -verbose 1

# antennas
if {[check_antennas]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $results/10_route_drc.rpt -output_maze $results/10_route_maze.log \
    -droute_end_iter 64 -verbose 1
  check_antennas
}

# router violations
set violations 0
if {[file exists $results/10_route_drc.rpt]} {
  set drc [open $results/10_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route: $violations violations after detailed routing"

if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db $results/10_route.odb
