set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {ss ff}}]
set placed [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED)}]
set copies {u_engine0 u_engine1 u_engine2 u_engine3}

# The name is read from the environment each time, since the constraints set variables of their own.
proc result {passed figure} {
  puts "CHECK $::env(CHECK_NAME) [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

# inputs
# Placed netlists without parasitics serve only to try the script, and say so in the result line.
set inputs [list $::env(CHECK_QUAD_NETLIST) $::env(CHECK_ENGINE_NETLIST)]
if {!$placed} {
  foreach corner $corners {
    set tag [string toupper $corner]
    lappend inputs $::env(CHECK_QUAD_SPEF_$tag) $::env(CHECK_ENGINE_SPEF_$tag)
  }
}
foreach path $inputs {
  if {![file exists $path]} { result 0 "cannot run: no $path" }
}

# libraries
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212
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
}

# flat design
# The engine's netlist stands for every copy, so no engine Liberty view is read.
read_verilog $::env(CHECK_ENGINE_NETLIST)
read_verilog $::env(CHECK_QUAD_NETLIST)
link_design mte_quad
foreach copy $copies {
  if {[get_cells -quiet $copy] eq ""} { result 0 "cannot run: no $copy in the quad netlist" }
}

# parasitics
# They are read ahead of the constraints, whose port budgets are set from the mean clock arrival, so that
# this arrival comes from the extracted layout.
# A second read_spef for one corner replaces the first, so the levels are joined into one file a corner.
if {!$placed} {
  foreach corner $corners {
    set tag [string toupper $corner]
    set merged $::env(CHECK_WORK)/flat_$corner.spef
    if {[catch {exec python3 [file dirname [info script]]/merge_spef.py $merged $::env(CHECK_QUAD_SPEF_$tag) \
      $::env(CHECK_ENGINE_SPEF_$tag) {*}$copies} message]} {
      result 0 "cannot run: joining the parasitics: $message"
    }
    read_spef -corner $corner $merged
  }

  # Only drivers without a wire, such as tie cells and unloaded outputs, may stay without parasitics. They come
  # to about 1.2% of the cells of the two levels.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    result 0 "cannot run: no parasitic annotation report"
  }
  set limit [expr {[llength [get_cells -hierarchical *]] / 50}]
  if {$unannotated > $limit} {
    result 0 "cannot run: $unannotated drivers without parasitics, over $limit"
  }
}

# constraints
if {!$placed} {
  set ::clock_tree_built 1
}
# A constraint that matches nothing only warns in OpenSTA, so any warning while reading fails the check.
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/mte_quad.sdc"}]
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} { result 0 "cannot run: constraints: $message" }
if {[regexp -line {^Warning.*$} $report line]} { result 0 "cannot run: constraints: $line" }

# The quad's constraints do not reach the SRAMs inside the engines, which are derated as in the engine's
# constraints because their only Liberty view is typical.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

unsuppress_msg 1111
unsuppress_msg 1140
unsuppress_msg 1212
