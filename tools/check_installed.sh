#!/bin/bash
# Installed tools check

missing=0
for command in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  if command -v "$command" > /dev/null; then
    echo "tools: $command at $(command -v "$command")"
  else
    echo "tools: FAIL $command is not installed"
    missing=1
  fi
done
exit $missing
