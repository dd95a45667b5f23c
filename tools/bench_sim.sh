#!/bin/bash
# Testbench run in the four-state simulator

set -u

file_list=$1
start=$2
shift 2
threads=${THREADS:-4}

# run from x
if [ "$start" = x ]; then
  exec poppy sim -f "$file_list" --top mtf_tb --seed 1 --threads 1 --build-threads "$threads" "$@"
fi

# From a random two-state start the simulator also draws the flags that arm the design's
# assertions, so a check can fire before the core reset has acted. Set aside the reports timed
# before the fifth core clock edge (the pin is low from time 0) and keep every later one.
period_ns=0.68
for argument in "$@"; do
  case $argument in
    +period_ns=*) period_ns=${argument#+period_ns=} ;;
  esac
done
reset_acts_ps=$(echo "(0.5 + 4) * $period_ns * 1000" | bc)

log=$(mktemp)
poppy sim -f "$file_list" --top mtf_tb --seed "$start" --threads 1 --build-threads "$threads" \
  --two-state=random:"$start" --two-state-module mtf "$@" > "$log" 2>&1
status=$?

# drop each early report, the ERROR line with the Time line below it
awk -v limit="$reset_acts_ps" '
  /^ERROR: .*\[ProcAssertFail\]/ { held = $0; next }
  held != "" {
    if ($1 == "Time:" && $2 + 0 < limit + 0) { dropped++ } else { print held; print; kept++ }
    held = ""
    next
  }
  /^ERROR:/ { kept++ }
  { print }
  END {
    if (dropped > 0) { printf "- %d assertion reports before the core reset acted, set aside\n", dropped }
    exit kept > 0 ? 1 : (dropped > 0 ? 0 : 2)
  }
' "$log"
remaining=$?
rm -f "$log"

# The simulator exits with 1 after any error report. Clear that only when every report was early.
if [ "$status" -eq 1 ] && [ "$remaining" -eq 0 ]; then
  status=0
fi
exit "$status"
