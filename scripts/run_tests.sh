#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the test suite that continuous integration runs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "---- $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Release 1.0 with the lookup-stop change: the changed design's bench and
# function checks, the released flow through placement with its proof, early
# sign-off and floorplan check, and the changed netlist's four-state check.
step model       python3 -m pytest -q model
step simulator   make --no-print-directory sim
step function    make --no-print-directory check-function
step place       make --no-print-directory place
step equivalence make --no-print-directory check-equivalence
step early       make --no-print-directory check-early
step floorplan   make --no-print-directory floorplan-check
step scan        make --no-print-directory check-scan
step four_state  make --no-print-directory check-four-state
step resets      make --no-print-directory check-resets
step targets     make --no-print-directory check-targets

# The 1.15 GHz grade: its bench at 870 ps, and its flow through placement.
grade=LEVEL=lapidary_tf_1150
step grade_function  make --no-print-directory check-function $grade FUNCTION_CHECKS=lock,design,bench
step grade_place     make --no-print-directory place $grade
step grade_early     make --no-print-directory check-early $grade
step grade_floorplan make --no-print-directory floorplan-check $grade

# The MIN_HITS change: its patches applied to a copy, the changed model's
# tests, and the changed design's bench at each grade's period.
eco=LEVEL=lapidary_tf_min_hits
grade_eco=LEVEL=lapidary_tf_1150_min_hits
step eco_source         make --no-print-directory eco-source $eco
step eco_model          python3 -m pytest -q build/eco/min_hits/src/model
step eco_function       make --no-print-directory check-function $eco FUNCTION_CHECKS=lock,design,bench
step grade_eco_function make --no-print-directory check-function $grade_eco FUNCTION_CHECKS=lock,design,bench

# The two-slot derivative: its bench and full-window count, its flow through
# placement, the proof of the placed netlist, the early sign-off on the
# placed DEF and the floorplan check.
wide=LEVEL=lapidary_tf_wide
step wide_function    make --no-print-directory check-function $wide FUNCTION_CHECKS=lock,design,bench
step wide_capacity    make --no-print-directory check-capacity $wide
step wide_place       make --no-print-directory place $wide
step wide_equivalence make --no-print-directory check-equivalence $wide
step wide_early       make --no-print-directory check-early $wide
step wide_floorplan   make --no-print-directory check-floorplan $wide

# The MIN_HITS change on the derivative: its patches, its model's tests, its
# bench and its full-window count.
wide_eco=LEVEL=lapidary_tf_wide_min_hits
step wide_eco_source   make --no-print-directory eco-source $wide_eco
step wide_eco_model    python3 -m pytest -q build/eco/min_hits_wide/src/model
step wide_eco_function make --no-print-directory check-function $wide_eco FUNCTION_CHECKS=lock,design,bench
step wide_eco_capacity make --no-print-directory check-capacity $wide_eco

# The z acceptance change made in metal on that level: its patches on the
# copy, its model's tests, its bench and its full-window count.
zwin=LEVEL=lapidary_tf_wide_min_hits_zwin
step zwin_source   make --no-print-directory metal-source $zwin
step zwin_model    python3 -m pytest -q build/eco/zwin/src/model
step zwin_function make --no-print-directory check-function $zwin FUNCTION_CHECKS=lock,design,bench
step zwin_capacity make --no-print-directory check-capacity $zwin

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
((failed == 0))
