#!/usr/bin/env bash
# ============================================================================
# layout_check.sh : one project check script in the layout tool
# ============================================================================
# usage: tools/layout_check.sh NAME SCRIPT LOG
# The caller sets the script's FLOW_* and other inputs in the environment.

set -uo pipefail
name=$1
script=$2
log=$3
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

FLOW_THREADS=$threads timeout "$budget" laypnr -threads "$threads" -no_splash -exit "$script" >"$log" 2>&1
status=$?

grep -E '^(PASS|FAIL|NOTE) ' "$log"
if [ $status -eq 124 ]; then
  echo "$name: no answer within $budget s, see $log"
  exit 1
fi
read -r passed failed < <(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$log" | tail -1)
if [ $status -ne 0 ] || [ -z "${passed:-}" ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "$name: exit $status, ${passed:-no} passed, ${failed:-no} failed, see $log"
  tail -3 "$log"
  exit 1
fi
echo "$name: $passed passed, 0 failed"
