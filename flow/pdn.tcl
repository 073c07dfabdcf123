add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# rails on M1 and M2, M5 straps at 5.4 um so that every channel and strip has pairs of its own, M6 straps at
# 5.4 um over the whole block, and an M8/M9 mesh whose M9 straps are the block's supply pins. each M8 strap lies
# over an M6 strap of its own net. a stack of vias from M6 straight to M9 leaves M7 pads as wide as the M9 strap,
# over the 0.64 um that M7 may be, and its V6 cuts closer than 45 nm, so a narrow M7 strap under each M9 strap
# carries the stack, at 11% of the M7 tracks.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 2.528
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 0.544
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# cuts at 78 nm and 114 nm keep the V6, V7 and V8 spacing that the default via arrays break.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macro grids
# each register file's supply pins are M4 stripes under its obstruction. M5 pairs at 2 um reach every stripe of
# both nets, and tie into the M6 straps above.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo 0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.88 -pitch 2.0 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
