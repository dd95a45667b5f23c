# Timing repair

source flow/common.tcl
load_stage 7_scan_stitch

estimate_parasitics -placement

# Buffer the ports
# Every port that switches gets its own buffer, so the port registers see one known load. The
# smallest usable buffer would be the hold delay cell, which is too slow for a port.
buffer_ports -buffer_cell $port_buffer

# Repair limits, then setup
repair_design
repair_timing -setup

report_worst_slack -max
report_tns

save_stage 8_repair
