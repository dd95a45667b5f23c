#!/bin/bash
# Four-state reset check

set -u -o pipefail

rtl=${1:-rtl}
work=${2:-build/xcheck}
seed=${XCHECK_SEED:-1}
threads=${THREADS:-4}
started=$SECONDS

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

[ -f "$rtl/mtf_pkg.sv" ] || fail "no RTL package in $rtl"
mkdir -p "$work" || fail "cannot make $work"
sources=("$rtl/mtf_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/mtf_pkg.sv" ] || sources+=("$file")
done
echo "reset_xcheck: ${#sources[@]} RTL files from $rtl, work folder $work"

# Run the bench once from unknown and once from a random start
# The first run starts every register at x. The second draws a two-state start for every register of
# mtf, so that a reset which clears only part of a pipeline cannot hide behind x.
run() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "reset_xcheck: $name start"
  poppy sim --top mtf_reset_x_tb --threads "$threads" --build-threads "$threads" "$@" \
    "${sources[@]}" macros/*.sv tb/mtf_reset_x_tb.sv > "$log" 2>&1
  local status=$?
  grep -E "^(xcheck:|XCHECK)" "$log" | sed "s/^/  /"

  # Count assertion failures on either side of the release
  # Before the resets have passed their synchronizers the state is undefined, so failures there are
  # listed but do not fail the check. Any other error does.
  local held released others
  read -r held released others < <(awk '
    /^xcheck: resets released/ { out = 1 }
    /^ERROR:.*assertion failed/ { if (out) after++; else before++; next }
    /^(ERROR|%Error|FATAL)/ { other++ }
    END { print before + 0, after + 0, other + 0 }' "$log")
  if [ "$held" -gt 0 ]; then
    echo "  $held assertion failures while the resets were held, not counted, the first:"
    grep -m 1 -A 1 "assertion failed" "$log" | sed "s/^/    /"
  fi
  if [ "$released" -gt 0 ]; then
    echo "  $released assertion failures after the release, the first:"
    awk '/^xcheck: resets released/ { out = 1 } out && /assertion failed/ { print; getline; print; exit }' "$log" | sed "s/^/    /"
  fi
  if ! grep -q "^XCHECK PASS" "$log" || [ "$released" -gt 0 ] || [ "$others" -gt 0 ] || { [ $status -ne 0 ] && [ "$held" -eq 0 ]; }; then
    grep -E "^(ERROR|%Error|FATAL)" "$log" | grep -v "assertion failed" | head -5 | sed "s/^/  /"
    echo "reset_xcheck: $name start failed, simulation exit $status (see $log)"
    return 1
  fi
  echo "reset_xcheck: $name start passed"
}

failed=0
run unknown || failed=1
run random --two-state=random:"$seed" --two-state-module mtf || failed=1

if [ $failed -ne 0 ]; then
  fail "control outputs after reset, from unknown and random starts ($((SECONDS - started)) s)"
fi
echo "reset_xcheck: PASS no control output unknown after reset, from unknown and random (seed $seed) starts, in $((SECONDS - started)) s"
