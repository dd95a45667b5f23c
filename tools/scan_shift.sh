#!/bin/bash
# Scan shift simulation

set -u -o pipefail

netlist=${1:-}
work=${2:-build/scan}
chains=${SCAN_CHAINS:-24}
threads=${THREADS:-4}
started=$SECONDS

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  fail "no netlist at '${netlist}'"
fi
mkdir -p "$work" || fail "cannot make $work"
echo "scan_shift: netlist $netlist, work folder $work"

# Write Verilog from a layout database
case "$netlist" in
  *.odb)
    verilog=$work/$(basename "$netlist" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$verilog" > "$work/write_verilog.tcl"
    laypnr -threads "$threads" -no_splash -exit -log "$work/write_verilog.log" "$work/write_verilog.tcl" > /dev/null 2>&1 \
      || fail "the layout tool could not write Verilog from $netlist (see $work/write_verilog.log)"
    ;;
  *.v)
    verilog=$netlist
    ;;
  *)
    fail "$netlist is neither a layout database (.odb) nor a Verilog netlist (.v)"
    ;;
esac
[ -s "$verilog" ] || fail "empty netlist $verilog"

# Model the cells from the slow Liberty of both Vt flavors
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT; do
  liberty+=("$library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    liberty+=("$library/asap7sc7p5t_$group.lib.gz")
  done
done
if [ ! -s "$work/cells.v" ] || [ scripts/cell_models.tcl -nt "$work/cells.v" ]; then
  tclsh scripts/cell_models.tcl "$work/cells.v" "${liberty[@]}" || fail "cell models could not be written"
fi

# Trace the chains in the netlist
# A fault that leaves every chain traced, such as a closed clock gate, is simulated too, so that
# its effect shows at scan_out.
rm -f "$work/chains.txt"
tclsh scripts/scan_chains.tcl "$verilog" "$work/chains.txt" "$chains" | tee "$work/chains.log"
trace_status=${PIPESTATUS[0]}
traced=$(cat "$work/chains.txt" 2>/dev/null | wc -l)
if [ "$traced" -ne "$chains" ]; then
  fail "the chains in $verilog are broken (see $work/chains.log)"
fi

# Shift through every chain
echo "scan_shift: simulating $traced chains"
poppy sim --top mtf_scan_tb --threads "$threads" --build-threads "$threads" \
  "$work/cells.v" macros/*.sv "$verilog" tb/mtf_scan_tb.sv "+chains=$work/chains.txt" 2>&1 \
  | tee "$work/sim.log" | grep --line-buffered -E "^(scan:|SCAN)"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  tail -20 "$work/sim.log" | grep -vE "^(scan:|SCAN)"
  fail "simulation exit $status (see $work/sim.log)"
fi

if [ "$trace_status" -ne 0 ]; then
  fail "the shift passed, but the netlist has the faults listed by scan_chains (see $work/chains.log)"
fi

echo "scan_shift: PASS $traced chains of $verilog in $((SECONDS - started)) s"
