# Synthesis of mtf

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Read the slow corner, LVT first
# The first library sets the units and gives the flops, so LVT leads and SLVT follows. The macros,
# whose Liberty is in ns and pF, come last.
foreach vt {L SL} {
  set tag [dict get {L LVT SL SLVT} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag].lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar cells
# The platform's weak cells stay barred, and so do scan flops, which the flow swaps in after the
# floorplan. Only DFFHQNx* has a scan twin (SDFHx*), so DFFHQx4 goes too. Sequential cells stay LVT
# for hold. HB1xp67 is freed for the hold buffers on macro inputs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQNx1* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_SL}
unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL ICGx2_ASAP7_75t_L}

# Keep registers
# Sign-off pairs registers by name with the RTL, so none may be joined, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n mgmt_rst_n}

# Read RTL
# The clock gate wrapper is replaced by the kit's ICG with its test enable on SE. Every RTL file is a
# library file, so the map's module wins over the wrapper's behavioural text.
set library_args {}
set package_files {}
foreach file $rtl_files {
  if {[string match *_pkg.sv $file]} {
    lappend package_files $file
  } else {
    lappend library_args -library_file $file
  }
}
read_rtl -top mtf {*}$library_args {*}$package_files [file dirname [info script]]/mtf_clock_gate.v

read_sdc -read_dir /opt/signoff $sdc_file

# Take the tree out of port budgets
# The budgets count from the mean clock arrival at the registers, so the depth of the tree that is
# still to come must not shorten them.
set_clock_latency 0 [all_clocks]

# Gate clocks
# Register enables of eight bits or more become the kit's ICG, which replaces a hold multiplexer on
# every bit. A register with a synchronous reset keeps the reset in its gate's enable, so the gate is
# open while the reset is asserted. The egress ports' skid registers keep their multiplexers, because
# their enables come from the ports' tready inputs late in the cycle, and a gate's clock arrives a
# branch ahead of the registers with 90 ps of setup.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -except {u_egress.u_access_port u_egress.u_mesh_port}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/mtf.v
