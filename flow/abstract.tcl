set view $::env(FLOW_VIEW)
set input 6_final.odb
set ::clock_tree_built 1

# The timing views are written from the constraints without drivers, which write_timing_model would add to every arc.
if {$view ne "lef"} {
  set ::timing_views 1
}
source [file dirname [info script]]/load.tcl

if {$view eq "lef"} {
  # The abstract blocks every layer that the engine uses, so the quad routes across it on M7 only.
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  read_spef -corner $view $results/6_final_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
}
