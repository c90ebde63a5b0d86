add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and lower mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh over tiles and SRAMs
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays are too dense for the deck (V6 spacing 45 nm), so
# the cut pitch is set by hand on both.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's supply pins are its own M6 straps, reached from the M7 mesh. The
# 1 um halo keeps the top's M5 and M6 straps off the tile's M4 and M6 signal
# pins on its spine edge.
define_pdn_grid -name tile -macro -cells jtok_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The SRAM's rails are M4 across its full width. M5 straps over the macro
# pick them up and meet the M6 mesh.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
