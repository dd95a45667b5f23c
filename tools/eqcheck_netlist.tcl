# Netlist for the equivalence check

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# Remove the scan outputs
# The reference has no scan chains, so scan_out goes from both sides. Its nets stay inside the block.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "eqcheck_netlist: no scan_out port in $::env(EQ_DATABASE)"
}
puts "eqcheck_netlist: $removed scan outputs removed"

write_verilog $::env(EQ_NETLIST)
