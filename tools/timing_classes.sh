#!/usr/bin/env bash
# ============================================================================
# timing_classes.sh : hold classes and clock arrivals in the layout tool
# ============================================================================
# usage: tools/timing_classes.sh DATABASE SPEF MODE CORNERS WORK_FOLDER
# SPEF may hold %CORNER%. CORNERS is one corner or a quoted list.

set -uo pipefail
cd "$(dirname "$0")/.."
database=$1
spef=$2
mode=$3
corners=$4
work=$5
threads=${TIMING_THREADS:-2}
budget=${TIMING_BUDGET:-1800}
label=${mode}_${corners// /_}
sdc=${TIMING_SDC:-$PWD/constraints/lapidary_tf.$mode.sdc}

for file in "$database" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "timing_classes: no file $file"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work/$label.txt"

FLOW_THREADS=$threads FLOW_BUILD=$(realpath "$work") FLOW_DB=$(realpath "$database") FLOW_SDC=$sdc \
FLOW_CORNERS=$corners TIMING_SPEF=$spef TIMING_LABEL=$label \
  timeout "$budget" laypnr -threads "$threads" -no_splash -exit scripts/timing_classes.tcl >"$work/$label.log" 2>&1
status=$?

if [ $status -ne 0 ] || ! grep -q '^report_clock_skew' "$work/$label.txt" 2>/dev/null; then
  echo "timing_classes: exit $status, no complete report, see $work/$label.log"
  tail -5 "$work/$label.log"
  exit 1
fi
echo "timing_classes: $work/$label.txt"
