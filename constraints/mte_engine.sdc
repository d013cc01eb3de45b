set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mte_engine.sdc: no mode $mode"
}

# clk
if {$mode eq "func"} {
  create_clock -name clk -period 889 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# fanout
# Placement buffers over the store lanes and the crossbar selects drove up to 120 loads, with slews near the
# kit's bound. Repair splits every net over 64 loads.
set_max_fanout 64 [current_design]

# test modes
if {$mode eq "func"} {
  # scan_en is held low in functional operation. The flow leaves it free, so that repair buffers its nets
  # and fixes hold on the shift paths.
  if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # shift holds scan_en high and the reset released
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
}

# boundary
# Views are written without drivers, since write_timing_model adds the clock driver's delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # core port
  set inputs [get_ports -filter "direction == input" core_*]
  set outputs [get_ports -filter "direction == output" core_*]
  set_input_delay {*}$outside -max 425 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 425 $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # spine link
  set inputs [get_ports -filter "direction == input" spine_*]
  set outputs [get_ports -filter "direction == output" spine_*]
  set_input_delay {*}$outside -max 445 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 445 $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # configuration port and reset
  set inputs [get_ports -filter "direction == input" {cfg_* rst_n}]
  set outputs [get_ports -filter "direction == output" cfg_*]
  set_input_delay {*}$outside -max 600 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 600 $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # The flow's free scan_en starts at the clock edge, so the scan enable tree is timed and buffered.
  if {[info exists ::scan_enable_free]} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
  }

  # scan chains, beside the configuration port
  set_input_delay {*}$outside -max 600 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 600 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  # every port at the shift clock
  set inputs [get_ports -filter "direction == input" {core_* spine_* cfg_* scan_in*}]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max 5000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 5000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
