# Clock ECO on the routed design

# The tree is built on placement estimates, and routed it lands later and wider: in run R46 the clk
# registers spread from 327.2 to 390.9 ps at SS, and 138 of them lay above the 380 ps cap, while the
# estimate behind the tree had put its latest register at 357.1 ps. The late ones hang under small
# clock gate copies and leaf buffers one level below their neighbours: a copy that takes three
# registers is a sink of a leaf buffer, whose own clock already arrives with the other leaves', so
# the gate's delay comes on top (g_lane[1].u_lane.u_stage5_gate.u_icg_split59: leaf buffer out at
# 355.7 ps, gate out at 390.5 ps). This stage reads the extracted wires, sizes the clock cells
# above every leaf whose latest sink lies above the aim, trims the paths of the latest sinks and
# lifts the latest branch where a trial on the routed wires shows a gain (flow/clock_sizing.tcl).
# Cells that change size are placed again and the nets whose pins moved are routed again. The
# timing ECO behind this stage repairs setup and hold, and the clock trim stage behind that trims
# again what the repair moved.
#
# Moving every late branch one level up, onto the net that feeds the buffer above it, or taking
# out buffer levels, hangs more load on a net whose other branches then come later than the moved
# one gains: in the scratch runs of record 018 the latest sink went from 390 to 412 ps where all
# such moves were kept, and most were taken back where each was judged on the routed wires.

source flow/common.tcl
source flow/reroute.tcl
source tools/trial.tcl
load_stage 11_route propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

set clock_log clock_eco
source flow/clock_sizing.tcl
extract_parasitics -ext_model_file $rules -for_timing

report_pins "before the ECO"
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  incr resized [size_round $round]
}
for {set round 1} {$round <= 4} {incr round} {
  set changes [trim_latest $round]
  if {!$changes} {
    break
  }
  incr resized $changes
}
puts "clock_eco: $resized clock cells resized"
lift_latest

# Report the result
report_pins "after the ECO"
puts [format "clock_eco: setup slack %.1f ps, hold slack %.1f ps after the ECO" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 12_clock_eco
