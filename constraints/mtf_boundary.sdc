# Whimbrel-MTF boundary

# Each corner's derates follow from its RC and Liberty, so both modes share one set. The macros have a
# typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers
# The chip's clock leaf buffers drive the clock pins, a BUFx8 as in the chip-level tree.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk mgmt_clk}]

# The switch fabric abuts the west edge and launches from its own port registers through a port buffer (BUFx4).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports acc_* -filter "direction == input"]

# The uplink MACs sit across a channel of some 40 um and drive it with a BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports mesh_* -filter "direction == input"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports reg_* -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n mgmt_rst_n test_mode scan_en scan_in*}]

# Loads
# An abutted fabric input is one buffer (0.53 fF) and one flop (0.55 fF) behind about 10 um of wire at
# 0.17 fF/um, so 3 fF. Across the mesh channel 40 um of wire gives 8 fF. The register port and scan
# outputs go to chip-level logic near the south edge, taken as 5 fF.
set_load 3 [get_ports acc_* -filter "direction == output"]
set_load 8 [get_ports mesh_* -filter "direction == output"]
set_load 5 [get_ports reg_* -filter "direction == output"]
set_load 5 [get_ports scan_out*]
