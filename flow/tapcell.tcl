set input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# The halo cuts the rows around every macro along the floorplan's keep-outs.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_db $results/3_tapcell.odb
