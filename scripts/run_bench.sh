#!/usr/bin/env bash
# Top-level testbench runs in both simulators

set -u
cd "$(dirname "$0")/.."

mode=${1:-all}
shift || true
only=("$@")
out=build/bench
period=0.68
mkdir -p "$out"

runs=(workload stress fragment tables forwarding errors backpressure core_reset core_reset_reg mgmt_reset both_resets
      lengths)
reset_runs=(core_reset core_reset_reg mgmt_reset both_resets)
if [ ${#only[@]} -gt 0 ]; then
  runs=("${only[@]}")
fi

# Sources in compile order
files=(rtl/mtf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mtf_pkg.sv ] || files+=("$file")
done
files+=(macros/*.sv)
files+=(model/mtf_model_pkg.sv
        tb/mtf_tb_pkg.sv tb/mtf_stream_if.sv tb/mtf_reg_if.sv tb/mtf_tb_control_if.sv
        tb/mtf_tb_stream_pkg.sv tb/mtf_tb_reg_pkg.sv tb/mtf_tb_scoreboard_pkg.sv
        tb/mtf_tb_env_pkg.sv tb/mtf_tb.sv)

failed=0
total=0

# judge a log the way sign-off does: last line BENCH PASS, no failure, no error
judge() {
  local log=$1 status=$2 seconds=$3 label=$4
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  local verdict=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log" ||
     grep -Eq '%Error|^ERROR' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  total=$((total + 1))
  local figure
  figure=$(grep -o 'FIGURE beats_per_kcycle [0-9]*' "$log" | head -n 1)
  local reason
  reason=$(grep -m 1 'BENCH FAIL' "$log" | cut -c 1-140)
  printf '%-4s %-40s %7.2f s  %s%s\n' "$verdict" "$label" "$seconds" "${figure:+$figure  }" "$reason"
}

run_one() {
  local log=$1 label=$2
  shift 2
  local start end status
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  judge "$log" "$status" "$(echo "$end - $start" | bc)" "$label"
}

# Compiled simulator, as sign-off builds and runs it
if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  echo "Building the testbench for Verilator in $out/verilator"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -Itb -Irtl --top-module mtf_tb -Mdir "$out/verilator" "${files[@]}" > "$out/verilator_build.log" 2>&1; then
    echo "FAIL Verilator build, see $out/verilator_build.log"
    exit 1
  fi
  sum_start=$(date +%s.%N)
  for run in "${runs[@]}"; do
    run_one "$out/verilator_$run.log" "verilator $run" \
      "$out/verilator/Vmtf_tb" "+test=$run" "+period_ns=$period"
  done
  sum_end=$(date +%s.%N)
  printf 'Verilator runs took %.1f s together\n' "$(echo "$sum_end - $sum_start" | bc)"
fi

# Four-state simulator through its hook in tools/, and the reset runs again from random starts
if [ "$mode" = sim ] || [ "$mode" = all ]; then
  echo "Running the testbench in the four-state simulator"
  {
    echo "-timescale 1ns/1ps"
    echo "+incdir+tb"
    printf '%s\n' "${files[@]}"
  } > "$out/sim_files.f"
  for run in "${runs[@]}"; do
    run_one "$out/sim_$run.log" "simulator $run" \
      tools/bench_sim.sh "$out/sim_files.f" x "+test=$run" "+period_ns=$period"
  done
  for run in "${reset_runs[@]}"; do
    if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " =~ " $run " ]]; then
      continue
    fi
    for start in 1 2; do
      run_one "$out/sim_${run}_random$start.log" "simulator $run, random start $start" \
        tools/bench_sim.sh "$out/sim_files.f" "$start" "+test=$run" "+period_ns=$period"
    done
  done
fi

echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
