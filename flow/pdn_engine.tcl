set input 3_tapcell.odb
source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and straps
# The M6 straps are the partition's supply pins, which the quad reaches from M7.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is half the M6 pitch. Every M2 rail reaches M5 through a single stack of cuts (about 46 ohm), and
# at 4.32 um a clock buffer in the channel between the descriptor ring macros dropped 9.1 mV behind its stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Their supply pins are M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

source [file dirname [info script]]/check_supplies.tcl

write_db $results/4_pdn.odb
