set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells by kind and threshold voltage
set cells 0
set cell_area 0.0
set physical_area 0.0
set macros 0
set macro_area 0.0
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr by_vt $vt }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# timing at the corners that bind
set setup_ss [expr {1e12 * [sta::worst_slack_scene ss max]}]
set tns_ss [expr {1e12 * [sta::total_negative_slack_scene_cmd ss max]}]
set hold_ss [expr {1e12 * [sta::worst_slack_scene ss min]}]
set hold_ff [expr {1e12 * [sta::worst_slack_scene ff min]}]
set hold_tns_ff [expr {1e12 * [sta::total_negative_slack_scene_cmd ff min]}]

set out [open $results/$report_name.rpt w]
puts $out [format "%-28s %d" "standard cells" $cells]
puts $out [format "%-28s %.0f um2" "standard cell area" $cell_area]
puts $out [format "%-28s %d" "macros" $macros]
puts $out [format "%-28s %.1f %%" "utilization" [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
foreach vt {L R SL} {
  puts $out [format "%-28s %d (%.1f %%)" "cells ${vt}VT" [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / max(1, $cells)}]]
}
puts $out [format "%-28s %.1f ps" "setup WNS ss" $setup_ss]
puts $out [format "%-28s %.1f ps" "setup TNS ss" $tns_ss]
puts $out [format "%-28s %.1f ps" "hold WNS ss" $hold_ss]
puts $out [format "%-28s %.1f ps" "hold WNS ff" $hold_ff]
puts $out [format "%-28s %.1f ps" "hold TNS ff" $hold_tns_ff]
close $out

set in [open $results/$report_name.rpt]
puts [read $in]
close $in
report_checks -path_delay max -scenes ss -group_path_count 3 -format end
report_checks -path_delay min -scenes ff -group_path_count 3 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
