#!/usr/bin/env bash
# ============================================================================
# check_views.sh : hand-off timing views and abstract in the layout tool
# ============================================================================
# usage: tools/check_views.sh HANDOFF DATABASE WORK_FOLDER CORNER...

set -uo pipefail
cd "$(dirname "$0")/.."
handoff=$1
database=$2
work=$3
shift 3
threads=${CHECK_THREADS:-2}
budget=${CHECK_BUDGET:-900}

for input in "$handoff" "$database"; do
  if [ ! -e "$input" ]; then
    echo "check_views: no $input"
    exit 1
  fi
done
if [ $# -eq 0 ]; then
  echo "check_views: no corner given"
  exit 1
fi
mkdir -p "$work"
handoff=$(realpath "$handoff")
database=$(realpath "$database")
work=$(realpath "$work")
passed=0
failed=0

# Each corner: the block's port slacks first, then the view in a top of its own.
for corner in "$@"; do
  rm -f "$work/block_$corner.txt" "$work/view_top.v"
  FLOW_BUILD=$work FLOW_DB=$database FLOW_SDC=$handoff/views.sdc FLOW_CORNERS=$corner FLOW_THREADS=$threads \
  VIEWS_HANDOFF=$handoff timeout "$budget" laypnr -threads "$threads" -no_splash -exit scripts/block_ports.tcl \
    >"$work/block_$corner.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "check_liberty_$corner: the block's port timing ended with exit $status, see $work/block_$corner.log"
    tail -3 "$work/block_$corner.log"
    failed=$((failed + 1))
    continue
  fi
  if VIEWS_CORNER=$corner VIEWS_HANDOFF=$handoff VIEWS_WORK=$work \
       tools/layout_check.sh "check_liberty_$corner" scripts/check_liberty.tcl "$work/liberty_$corner.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if VIEWS_HANDOFF=$handoff VIEWS_DB=$database \
     tools/layout_check.sh check_lef scripts/check_lef.tcl "$work/lef.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "views: $passed passed, $failed failed"
[ $failed -eq 0 ]
