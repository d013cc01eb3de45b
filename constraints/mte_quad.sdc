set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mte_quad.sdc: no mode $mode"
}

# clk
if {$mode eq "func"} {
  create_clock -name clk -period 889 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
if {$mode eq "func"} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
} else {
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# crossings between clk and reg_clk
# The register port crosses through synchronizers, with its address, data and read words held stable while the
# synchronized handshake qualifies them. Every crossing is bounded to one clk period and has no hold check.
set_max_delay 889 -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay 889 -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test modes
if {$mode eq "func"} {
  # scan_en is held low in functional operation. The flow leaves it free, so that repair buffers its nets
  # and fixes hold on the shift paths.
  if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # shift holds scan_en high and both resets released
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# boundary
# Views are written without drivers, since write_timing_model adds the clock driver's delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" mesh_*]

# scan ports by domain
# Bit 56 carries the reg_clk chain and every other bit a clk chain.
set scan_inputs {}
set scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name in {scan_in[56] scan_out[56]}} continue
  if {[string match scan_in* $name]} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

if {$mode eq "func"} {
  # core ports
  set inputs [get_ports -filter "direction == input" core*]
  set outputs [get_ports -filter "direction == output" core*]
  set_input_delay {*}$outside -max 355 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 355 $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # mesh port
  set inputs [get_ports -filter "direction == input" mesh_*]
  set outputs [get_ports -filter "direction == output" mesh_*]
  set_input_delay {*}$outside -max 445 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 445 $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # register port
  set inputs [get_ports -filter "direction == input" csr_*]
  set outputs [get_ports -filter "direction == output" csr_*]
  set_input_delay {*}$register_side -max 2500 $inputs
  set_input_delay {*}$register_side -min 0 $inputs
  set_output_delay {*}$register_side -max 2500 $outputs
  set_output_delay {*}$register_side -min 0 $outputs

  # asynchronous resets
  # Both resets assert asynchronously and are released through the reset synchronizers. Their paths are bounded
  # to one clk period and have no hold check.
  set_max_delay 889 -from [get_ports {rst_n reg_rst_n}] -ignore_clock_latency
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

  # The flow's free scan_en starts at the clock edge, so the scan enable tree is timed and buffered.
  if {[info exists ::scan_enable_free]} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
  }

  # scan chains
  set_input_delay {*}$outside -max 355 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 355 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set_input_delay {*}$register_side -max 2500 [get_ports {scan_in[56]}]
  set_input_delay {*}$register_side -min 0 [get_ports {scan_in[56]}]
  set_output_delay {*}$register_side -max 2500 [get_ports {scan_out[56]}]
  set_output_delay {*}$register_side -min 0 [get_ports {scan_out[56]}]
} else {
  # every port at the shift clock of its domain
  set inputs [concat [get_ports -filter "direction == input" {core* mesh_*}] $scan_inputs]
  set outputs [concat [get_ports -filter "direction == output" {core* mesh_*}] $scan_outputs]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set inputs [get_ports -filter "direction == input" {csr_* scan_in[56]}]
  set outputs [get_ports -filter "direction == output" {csr_* scan_out[56]}]
  set_input_delay {*}$register_side -max 4000 $inputs
  set_input_delay {*}$register_side -min 0 $inputs
  set_output_delay {*}$register_side -max 4000 $outputs
  set_output_delay {*}$register_side -min 0 $outputs
}
