# Power grid

source flow/common.tcl
load_stage 3_pins

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 feed M5 and M6 straps, which also cross the macros. M7 joins them to the chip
# grid's M8 and M9 straps, which carry the block's supply pins. Vias between M6 and M7 and between M8
# and M9 need wider cut pitches than pdngen picks, or they break the deck's cut spacing.
# M5 runs every 5.4 um and M7 every 10.8 um, half the pitch of the first grid, because the cells'
# current runs along 18 nm rails to the nearest M5 strap. With M5 every 10.8 um the rails alone took
# half of the drop at the busiest cells (record 017).
# The block draws about 0.42 W on 0.10 mm2. M8 and M9 are 0.40 ohm a square and at most 2 um wide, so
# the chip grid puts a 1.6 um strap of each rail every $chip_grid_pitch um on both layers (59% of
# each layer), with VSS 2.7 um beside VDD. With one strap of each rail every 43.2 um, the static
# drop was 17% of VDD (record 008).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch [expr {$grid_pitch / 2}] -offset $grid_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch $grid_pitch -offset $grid_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $grid_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $chip_grid_spacing -pitch $chip_grid_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $chip_grid_spacing -pitch $chip_grid_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grids
# The macros' supply pins are M4 stripes across their width. Denser M5 straps over each macro pick them
# up and join the core's M6.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -grid_over_boundary -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Build the register file grids
# Sign-off counts about 14 mA for each register file on 281 um2, seven times an SRAM's density. Each
# file gets its own wide M5, M6 and M7 straps, joined straight to the chip grid's M8, in place of the
# core's straps over it.
define_pdn_grid -name files -macro -cells fakeregfile_128x64 -grid_over_boundary -halo 0.5
add_pdn_stripe -grid files -layer M5 -width 0.312 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid files -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid files -layer M7 -width 0.544 -spacing 1.0 -pitch 4.2 -offset 0.6
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}
add_pdn_connect -grid files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid files -layers {M7 M8}

pdngen

save_stage 4_grid
