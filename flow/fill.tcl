# Filler cells

source flow/common.tcl
load_stage 12_shift_eco propagated

# Fill the rows
# Every gap left after routing is filled, so the wells and implants run unbroken from tap to tap. The
# taps stay where the floorplan put them. Each threshold voltage has its own fillers, since a gap
# between SLVT cells needs an SLVT implant.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set taps_before [llength [get_cells -filter "ref_name == $tap_cell"]]
filler_placement $fill_cells
global_connect
check_placement

set taps_after [llength [get_cells -filter "ref_name == $tap_cell"]]
if {$taps_after != $taps_before} {
  error "fill: $taps_before taps before filling and $taps_after after"
}
puts "fill: $taps_after taps kept"

save_stage 13_fill
