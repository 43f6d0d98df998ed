#!/usr/bin/env bash
# ============================================================================
# check_targets.sh : layout target check in the layout tool
# ============================================================================
# usage: tools/check_targets.sh DATABASE ROUTED WORK_FOLDER [SPEF]
# SPEF may hold %CORNER%, which becomes ss and ff.

set -uo pipefail
cd "$(dirname "$0")/.."
database=$1
routed=$2
work=$3
spef=${4:-}
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

if [ ! -f "$database" ]; then
  echo "check_targets: no database $database"
  exit 1
fi
mkdir -p "$work"
log=$work/targets.log

FLOW_BUILD=$(realpath "$work") FLOW_DB=$(realpath "$database") FLOW_THREADS=$threads \
FLOW_SDC=$PWD/constraints/lapidary_tf.func.sdc TARGETS_ROUTED=$routed TARGETS_SPEF=$spef \
  timeout "$budget" laypnr -threads "$threads" -no_splash -exit scripts/check_targets.tcl >"$log" 2>&1
status=$?

grep -E '^(PASS|FAIL|NOTE) ' "$log"
if [ $status -eq 124 ]; then
  echo "check_targets: no answer within $budget s, see $log"
  exit 1
fi
read -r passed failed < <(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$log" | tail -1)
if [ $status -ne 0 ] || [ -z "${passed:-}" ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "check_targets: exit $status, ${passed:-no} passed, ${failed:-no} failed, see $log"
  tail -3 "$log"
  exit 1
fi
echo "check_targets: $passed passed, 0 failed"
