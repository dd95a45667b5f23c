# Whimbrel-MTF layout settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  foreach group {AO_%s_FF_nldm_211120 INVBUF_%s_FF_nldm_220122 OA_%s_FF_nldm_211120 SIMPLE_%s_FF_nldm_211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# Cells that repair may not choose: the platform's weak cells but the hold buffer HB1xp67, flops
# without a scan twin, and sequential cells in SLVT, which would cost hold.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQNx1* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL* DLL*_ASAP7_75t_SL}
set hold_cells {HB1xp67_ASAP7_75t_L}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_utilization 0.62
set core_aspect 1.3
set core_margin 2.16

# Frozen outline
# Sized at RTL freeze from 19,061 um2 of cells and 43,820 um2 of macros at 62% and 1.3:1, which gave
# 6,721 sites. One site less keeps the die within the specification's 104,215 um2, because 6,721 sites
# and the margins come to 104,215.7 um2.
set core_rows 1035
set core_sites 6720

# Macros
# Pairs face their pin edges across a channel wide enough for the address and data drivers and the
# hold buffers of 256 pins. The register files carry 210 pins on a 33.6 um edge, twice as dense, and
# an 8 um channel left the router short of M4 there. The south band leaves a channel for the clock and
# the register port.
set pair_channel 12.0
set south_channel 10.0
set macro_halo 1.0
set band_halo 2.16
set regfile_channel 12.0
set regfile_gap 6.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set south_pin_span 60.0
set port_buffer BUFx4_ASAP7_75t_L

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Grid
set grid_pitch 10.8
set grid_offset 1.0
set chip_grid_pitch 5.4
set chip_grid_spacing 1.1

# Scan
set scan_chains 24
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# Placement
# The egress ports are kept in regions along their edges, from the core's edge over the width given
# and over the core's height less the lane bands and their halos.
set port_regions {mesh_port u_egress.u_mesh_port.* east access_port u_egress.u_access_port.* west}
set port_region_width 30.0
set port_region_y0 88.0
# Every cell keeps one site free on each side. Without it the queues and realigners packed the middle
# band to 70% and global routing overflowed there.
set place_density 0.70
set place_padding 1

# Clock tree
# The tree is routed on M5 and up, whose resistance is well under the platform's estimate for clocks.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 50
set hold_margin 10

# Layout effort
# At the tool's high effort, repair goes on past the first near misses and placement is run again
# on new logic. With it the same netlist met setup after placement (+6.5 ps, against -30.7 ps at
# normal effort) and after the tree (+3.1 ps, against -47.6 ps), and after the timing ECO 31
# registers missed setup on the extracted wires, against 89 (runs H1 and R47, record 019). The top
# effort left 125 registers and a worst end of -63.2 ps there, against H1's -45.5 ps (run H3).
set layout_effort high

# Global routing
# M2 and M3 carry the cells' pin access and most short nets, so their capacity is cut hardest. Over
# the macros M5 and M6 are the only free layers beside M7, and the grid's straps and vias take part of
# them, so they are cut more than M4 and M7. The placer reads the same figures when it looks at
# routes.
set route_layer_adjustments {M2 0.50 M3 0.35 M4 0.15 M5 0.25 M6 0.35 M7 0.15}
