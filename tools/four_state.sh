#!/usr/bin/env bash
# ============================================================================
# four_state.sh : reset simulation in four states
# ============================================================================
# usage: tools/four_state.sh LOG FILE...

set -uo pipefail
cd "$(dirname "$0")/.."
log=$1
shift
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "four_state: $file is missing"
    exit 1
  fi
done
mkdir -p "$(dirname "$log")"

# Every register and memory starts unknown. Cells run without their timing
# checks, which a netlist without delays would trip at every edge.
timeout "$budget" poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  --seed 1 --top four_state_tb "$@" tests/four_state_tb.sv >"$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "four_state: no answer within $budget s, see $log"
  exit 1
fi
echo "four_state: simulator exit $status, see $log"
exit $status
