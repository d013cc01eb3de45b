set output $::env(FLOW_ECO_TO)
set input ${output}_grt.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# nets of pins without an access point
# Incremental detailed routing can stop on a pin of a net that the repair never touched (DRT-1231). The route
# is then tried again from the repaired database with the wires of every net on that pin's cell taken out too.
set block [ord::get_db_block]
set retried 0
if {[file exists $results/${output}_pins.txt]} {
  set in [open $results/${output}_pins.txt]
  foreach pin [split [string trim [read $in]] \n] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name for the pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr retried
    }
  }
  close $in
}
puts "eco: $retried more nets to route again"

detailed_route -output_drc $results/${output}_drc.rpt -output_maze $results/${output}_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

write_db $results/$output.odb
