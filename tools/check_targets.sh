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

sdc=${CHECK_SDC:-constraints/lapidary_tf.func.sdc}
if [ ! -f "$database" ]; then
  echo "check_targets: no database $database"
  exit 1
fi
mkdir -p "$work"

FLOW_BUILD=$(realpath "$work") FLOW_DB=$(realpath "$database") \
FLOW_SDC=$PWD/$sdc TARGETS_ROUTED=$routed TARGETS_SPEF=$spef \
  tools/layout_check.sh check_targets scripts/check_targets.tcl "$work/targets.log"
