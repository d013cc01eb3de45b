set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$design eq "mte_quad"} {
  read_lef $::env(FLOW_ENGINE_VIEWS)/mte_engine.lef
}

# timing views
# The kit's fast and slow libraries differ in a few XOR arcs and output-port groups (STA-1111, STA-1212), and
# every corner reads the same macro views (STA-1140). These messages are suppressed while the libraries are read.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$design eq "mte_quad"} {
    read_liberty -corner $corner $::env(FLOW_ENGINE_VIEWS)/mte_engine_$corner.lib
  }
}
unsuppress_message STA 1111
unsuppress_message STA 1140
unsuppress_message STA 1212

# design
if {[file extension $input] eq ".v"} {
  read_verilog $results/$input
  link_design $design
} else {
  read_db $results/$input
  set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
}

# constraints
# The flow leaves scan_en free, and the timing views hold it low as the functional mode does.
# A constraint that matches nothing only warns in OpenSTA, so the flow stops on any warning while reading.
if {![info exists ::timing_views]} {
  set ::scan_enable_free 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLOW_SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} { error "constraints: $message" }
if {[regexp -line {^(Warning|\[WARNING).*$} $report line]} { error "constraints: $line" }

# cells kept out of repair
# HB delay cells stay usable for hold repair at the SRAM inputs.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DHL* DLL* ICG*} {
  foreach cell [get_lib_cells -quiet */$pattern] {
    if {![string match HB* [get_name $cell]]} { lappend dont_use $cell }
  }
}
set_dont_use $dont_use

# parasitics
source $platform/setRC.tcl
# Clock nets are estimated on M5 in place of the kit's 51 ohm/um average, since the tree is routed there.
set_wire_rc -clock -layer M5
if {$design eq "mte_quad"} {
  # The quad's second pass extracted its long signal nets at 1.26 to 1.83 times the wire capacitance that the
  # global route estimated from these values (the spine's select nets and the configuration nets into the
  # engines, which run in bundles), and lost 48 ps of setup and gained slews up to 806 ps from detailed route to
  # extraction. The quad's signal estimates therefore take 1.3 times the kit's capacitance. The clock's
  # placement estimate above keeps the kit's M5 value, since its wires have double spacing.
  set rc_file [open $platform/setRC.tcl]
  set scaled 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {1.3 * $c}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> r c]} {
      set_wire_rc -signal -resistance $r -capacitance [expr {1.3 * $c}]
      incr scaled
    }
  }
  close $rc_file
  if {$scaled != 7} { error "load: expected six layers and the signal wire in setRC.tcl, scaled $scaled" }
  # The kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so they take the
  # values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
