#!/usr/bin/env bash
# ============================================================================
# simulate.sh : testbench runs under the four-state simulator
# ============================================================================
# usage: tools/simulate.sh FILE_LIST RUN_LIST LOG_FOLDER PERIOD_NS

set -uo pipefail
file_list=$1
run_list=$2
log_folder=$3
period_ns=$4
threads=${SIM_THREADS:-2}
mkdir -p "$log_folder"

passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' /' ',_')
  log="$log_folder/$name.log"
  poppy sim -f "$file_list" --top lapidary_tf_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    $run "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), see $log"
  fi
done <"$run_list"

echo "simulator: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
