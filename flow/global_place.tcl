# Global placement

source flow/common.tcl
load_stage 5_scan_swap

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Report the first timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
