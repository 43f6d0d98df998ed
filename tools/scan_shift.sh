#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a layout netlist
# ============================================================================
# usage: tools/scan_shift.sh NETLIST PLUSARGS LOG PATTERN_BITS MODEL...

set -uo pipefail
cd "$(dirname "$0")/.."
netlist=$1
plusargs=$2
log=$3
pattern_bits=$4
shift 4
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

for file in "$netlist" "$plusargs" "$@"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: $file is missing"
    exit 1
  fi
done
mkdir -p "$(dirname "$log")"

# Cells run without their timing checks, which a netlist without delays
# would trip at every edge.
timeout "$budget" poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  --seed 1 --top scan_shift_tb "$@" "$netlist" tests/scan_shift_tb.sv \
  $(cat "$plusargs") "+pattern_bits=$pattern_bits" +period_ns=5 >"$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "scan_shift: no answer within $budget s, see $log"
  exit 1
fi
echo "scan_shift: simulator exit $status, see $log"
exit $status
