set name $::env(CHECK_NAME)
set input $::env(CHECK_DATABASE)
set table $::env(CHECK_TABLE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : [file rootname [file tail $input]]}]

proc result {passed figure} {
  puts "CHECK $::name [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

file delete $table
if {![file exists $input]} { result 0 "cannot run: no database $input" }

# physical views
# The kit's LEFs are read as flow/load.tcl reads them, and a partition's own LEF comes through CHECK_LEFS.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  if {![file exists $lef]} { result 0 "cannot run: no LEF $lef" }
  read_lef $lef
}

# design
# A netlist is linked without timing views, so every cell's missing Liberty is expected here.
switch -- [file extension $input] {
  .odb { read_db $input }
  .def { read_def $input }
  .v {
    suppress_message ORD 2011
    read_verilog $input
    link_design $::env(CHECK_TOP)
  }
  default { result 0 "cannot run: $input is neither a database, a DEF nor a netlist" }
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} { result 0 "cannot run: $input holds no design" }

# kinds
# Each kind is known by the names that the flow's scripts and OpenROAD's commands give their instances, and by
# the masters that they place. No instance fits two kinds, and one that fits none or more than one stops the
# count.
set kinds {
  "synthesized logic"              {^(_[0-9]+_|.+\$_S?DFF[A-Z]*_[PN01]+_|.+\.u_icg)$}  {_ASAP7_75t_(L|R|SL)$}
  "tie cells"                      {^.+_[0-9]+$}                                      {^TIE(HI|LO)x}
  "end caps"                       {^PHY_EDGE_ROW_}                                   {^TAPCELL_ASAP7}
  "tap cells"                      {^TAP_TAPCELL_ROW_}                                {^TAPCELL_ASAP7}
  "scan muxes"                     {^scan_mux_[0-9]+$}                                {^AO22x}
  "scan enable tree"               {^scan_enable_(buffer|inverter)_[0-9]+$}           {^(BUF|INV)x}
  "port buffers"                   {^(input|output)[0-9]+$}                           {^BUFx}
  "placement buffers"              {^place[0-9]*$}                                    {^(BUF|HB)[0-9x]}
  "slew and wire repair buffers"   {^(wire|load_slew)[0-9]*$}                         {^(BUF|HB)[0-9x]}
  "setup repair buffers"           {^(rebuffer|split)[0-9]*$}                         {^(BUF|HB)[0-9x]}
  "setup repair clones"            {^clone[0-9]+$}                                    {_ASAP7_75t_(L|R|SL)$}
  "hold cells"                     {^hold[0-9]+$}                                     {^(HB|BUF)[0-9x]}
  "clock tree buffers"             {^(clkbuf_.+|delaybuf_[0-9]+_.+)$}                 {^BUFx}
  "clock tree dummy loads"         {^clkload[0-9]+$}                                  {^(INV|CKINVDC|BUF)x}
  "clock buffers of the flow"      {^clock_(pin_buffer|(macro|delay|trunk|arm|spine_delay|engine_delay)_[0-9]+|tap_.+)$} {^BUFx}
  "clock gate copies"              {^.+\.u_icg_(west|east|spine)$}                    {^ICGx}
  "ECO hold cells"                 {^eco_hold_[0-9]+$}                                {^HB[0-9]}
  "ECO partition-input hold cells" {^eco_partition_hold_.+_[0-9]+$}                   {^HB[0-9]}
  "ECO flat-timing hold cells"     {^eco_flat_hold_.+_[0-9]+$}                        {^HB[0-9]}
  "ECO slew buffers"               {^eco1_(split|repeater|driver)_[0-9]+$}            {^BUFx}
  "ECO clock leaf buffers"         {^clock_leaf_[0-9]+$}                              {^BUFx}
  "SRAM macros"                    {(^|\.)u_macro$}                                   {^fake(ram|regfile)}
  "partition macros"               {^u_engine[0-9]+$}                                 {^mte_engine$}
  "fillers"                        {^FILLER_}                                         {^FILLER(xp5)?_ASAP7}
}
set counts [dict create]
foreach {kind name_pattern master_pattern} $kinds {
  dict set counts $kind 0
}

# The candidate kinds of each master are found once.
set candidates [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set found {}
    foreach {kind name_pattern master_pattern} $kinds {
      if {[regexp $master_pattern [$master getName]]} { lappend found $kind $name_pattern }
    }
    dict set candidates [$master getName] $found
  }
}

set unknown {}
set ambiguous {}
set synthesized [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  set found {}
  foreach {kind name_pattern} [dict get $candidates $master] {
    if {[regexp $name_pattern $inst_name]} { lappend found $kind }
  }
  # repair_tie_fanout names each tie cell after the load that it was made for, with a number.
  if {"tie cells" in $found && [$block findInst [regsub {_[0-9]+$} $inst_name {}]] eq "NULL"} {
    set found [lsearch -all -inline -exact -not $found "tie cells"]
  }
  if {[llength $found] == 0} {
    lappend unknown "$inst_name ($master)"
  } elseif {[llength $found] > 1} {
    lappend ambiguous "$inst_name ($master: [join $found {, }])"
  } else {
    dict incr counts [lindex $found 0]
    if {[lindex $found 0] eq "synthesized logic"} { dict set synthesized $inst_name $master }
  }
}
if {[llength $unknown]} {
  result 0 "[llength $unknown] instances of no kind: [join [lrange $unknown 0 9] {, }]"
}
if {[llength $ambiguous]} {
  result 0 "[llength $ambiguous] instances of more than one kind: [join [lrange $ambiguous 0 9] {, }]"
}

# against the synthesized netlist
# The netlist's standard cells are looked up by name. Sizing and the scan swap keep a cell's name and change its
# master, and removal takes the name away. Every cell kept must be counted as synthesized logic, and nothing else.
set rows {}
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist_file $::env(CHECK_NETLIST)
  if {![file exists $netlist_file]} { result 0 "cannot run: no netlist $netlist_file" }
  set stream [open $netlist_file]
  set text [read $stream]
  close $stream
  set netlist_cells 0
  set kept 0
  set resized 0
  set swapped 0
  set gone 0
  foreach {-> cell cell_name} [regexp -all -line -inline {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $text] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { result 0 "cannot run: the netlist's $cell has no LEF" }
    if {[$master isBlock]} continue
    incr netlist_cells
    # an escaped identifier's brackets are escaped in the database
    if {[string index $cell_name 0] eq "\\"} {
      set cell_name [string map [list \[ \\\[ \] \\\]] [string range $cell_name 1 end]]
    }
    if {![dict exists $synthesized $cell_name]} {
      if {[$block findInst $cell_name] ne "NULL"} {
        result 0 "the netlist's $cell_name is counted as another kind than synthesized logic"
      }
      incr gone
      continue
    }
    incr kept
    set current [dict get $synthesized $cell_name]
    dict unset synthesized $cell_name
    if {$current ne $cell} {
      incr resized
      if {[string match DFFHQN* $cell] && [string match SDFH* $current]} { incr swapped }
    }
  }
  if {$netlist_cells == 0} { result 0 "cannot run: no cells read from $netlist_file" }
  if {[dict size $synthesized]} {
    result 0 "[dict size $synthesized] instances named like synthesis are not in the netlist: [join [lrange [dict keys $synthesized] 0 9] {, }]"
  }
  lappend rows "netlist cells under their own name" $kept "of these on another master" $resized \
    "of these swapped to scan flops" $swapped "netlist cells gone" $gone
}

# totals
# The last line leaves out taps, end caps, fillers and macros, which neither synthesis nor repair places.
set total [llength [$block getInsts]]
set placed $total
foreach kind {"end caps" "tap cells" "fillers" "SRAM macros" "partition macros"} {
  incr placed -[dict get $counts $kind]
}
set out [open $table w]
puts $out "kind\t$stage"
dict for {kind count} $counts {
  puts $out "$kind\t$count"
}
puts $out "all instances\t$total"
puts $out "cells without taps, end caps, fillers and macros\t$placed"
foreach {row count} $rows {
  puts $out "$row\t$count"
}
close $out

set in [open $table]
puts -nonewline [read $in]
close $in
result 1 "$total instances in [llength [lsearch -all -inline -not [dict values $counts] 0]] kinds, $placed without taps, end caps, fillers and macros"
