#!/bin/bash
# Testbench run in the four-state simulator

set -u

file_list=$1
start=$2
shift 2
threads=${THREADS:-4}

# run from x, or from a random two-state start of the design under the given seed
if [ "$start" = x ]; then
  exec poppy sim -f "$file_list" --top mtf_tb --seed 1 --threads 1 --build-threads "$threads" "$@"
fi
exec poppy sim -f "$file_list" --top mtf_tb --seed "$start" --threads 1 --build-threads "$threads" \
  --two-state=random:"$start" --two-state-module mtf "$@"
