#!/usr/bin/env bash
# ============================================================================
# check_resets.sh : reset synchronizer check in the layout tool
# ============================================================================
# usage: tools/check_resets.sh NETLIST WORK_FOLDER

set -uo pipefail
cd "$(dirname "$0")/.."
netlist=$1
work=$2

sdc=${CHECK_SDC:-constraints/lapidary_tf.func.sdc}
if [ ! -f "$netlist" ]; then
  echo "check_resets: no netlist $netlist"
  exit 1
fi
mkdir -p "$work"

FLOW_BUILD=$(realpath "$work") FLOW_NETLIST=$(realpath "$netlist") FLOW_CORNERS=ss \
FLOW_SDC=$PWD/$sdc \
  tools/layout_check.sh check_resets scripts/check_resets.tcl "$work/resets.log"
