#!/usr/bin/env bash
# ============================================================================
# check_resets.sh : reset synchronizer check in the layout tool
# ============================================================================
# usage: tools/check_resets.sh NETLIST WORK_FOLDER

set -uo pipefail
cd "$(dirname "$0")/.."
netlist=$1
work=$2
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

if [ ! -f "$netlist" ]; then
  echo "check_resets: no netlist $netlist"
  exit 1
fi
mkdir -p "$work"
log=$work/resets.log

FLOW_BUILD=$(realpath "$work") FLOW_NETLIST=$(realpath "$netlist") FLOW_THREADS=$threads FLOW_CORNERS=ss \
FLOW_SDC=$PWD/constraints/lapidary_tf.func.sdc \
  timeout "$budget" laypnr -threads "$threads" -no_splash -exit scripts/check_resets.tcl >"$log" 2>&1
status=$?

grep -E '^(PASS|FAIL) ' "$log"
if [ $status -eq 124 ]; then
  echo "check_resets: no answer within $budget s, see $log"
  exit 1
fi
read -r passed failed < <(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$log" | tail -1)
if [ $status -ne 0 ] || [ -z "${passed:-}" ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "check_resets: exit $status, ${passed:-no} passed, ${failed:-no} failed, see $log"
  tail -3 "$log"
  exit 1
fi
echo "check_resets: $passed passed, 0 failed"
