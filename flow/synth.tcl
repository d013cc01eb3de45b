yosys -import

set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries
set lvt_libs [list \
  $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set other_libs {}
foreach vt {RVT SLVT} {
  lappend other_libs \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list \
  $nldm/fakeram_256x64.lib \
  $nldm/fakeram7_256x32.lib \
  $nldm/fakeregfile_128x64.lib]

# DFFHQx4 and DFFLQx4 have no scan twin, and the xp/x1p sizes are weak drivers that crowd the pins.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# read
read_liberty -lib {*}$lvt_libs {*}$other_libs {*}$macro_libs
set blackboxes [expr {[info exists ::env(FLOW_BLACKBOXES)] ? $::env(FLOW_BLACKBOXES) : ""}]
set slang_args [list --top $design -D SYNTHESIS]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# hardened blocks
# A hardened block is instantiated with its defaults, and its copies keep no parameters, which the netlist reader
# of the timing tools does not take.
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -top $design -flatten -noabc
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}

# mapping
# Only LVT is mapped here, so that every SLVT cell is one that repair chose for a failing path.
dfflibmap -liberty [lindex $lvt_libs end] {*}$dont_use
opt
set liberty_args {}
foreach lib $lvt_libs { lappend liberty_args -liberty $lib }
abc -D [expr {$::env(FLOW_PERIOD_PS) * 1.0}] {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $results/synth_check.rpt check -mapped
set stat_args {}
foreach lib [concat $lvt_libs $other_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $results/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v
