set input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# The halo cuts the rows around every macro along the floorplan's keep-outs.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# rows under a placement blockage
# A row that lies wholly under a hard placement blockage can hold no cell, so it goes with its end caps and taps,
# and the power grid then lays no rails there.
set block [ord::get_db_block]
set removed_rows 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} continue
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "tapcell: $removed_rows rows under placement blockages removed"

write_db $results/3_tapcell.odb
