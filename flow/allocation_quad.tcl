# spine allocation registers
# Each output's allocation takes requests from all five inputs and returns grants to them within one cycle. The
# placer drew the four outputs' allocation registers to the south end of the spine, beside the south engines'
# inputs and 190 um from the mesh input, and the loops through them missed setup by 100 ps after repair. They
# are held here during global placement, each output on its own engine's side of the channel between the north
# and south engines and in its own half of the spine, and are legalized with the rest (runs, Release 1.2).
# Coordinates are in um on the fixed die.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held {}
foreach {output x y} {0 170 150 1 188 150 2 170 130 3 188 130} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "u_spine.g_output\\\[$output\\\]*" [string map {\\ {}} [$inst getName]]]} continue
    set column [expr {$count % 10}]
    set row [expr {$count / 10}]
    $inst setLocation [expr {round(($x + 1.5 * $column) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr count
  }
  if {$count == 0} { error "place: no allocation registers of output $output" }
  puts "place: $count allocation registers of output $output held at ($x, $y)"
}
