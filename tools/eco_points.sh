#!/usr/bin/env bash
# =============================================================================
# eco_points.sh : points that differ between two synthesized netlists
# =============================================================================
# usage: tools/eco_points.sh RELEASED.v NEW.v WORK POINTS LIB...

set -euo pipefail
released=$1
new=$2
work=$(realpath -m "$3")
points=$4
shift 4

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/in"
python3 scripts/eco_stand_ins.py "$released" "$new" "$work/in/released.v"
cp "$new" "$work/in/new.v"

quoted() { local list=""; for word in "$@"; do list+="${list:+, }'$word'"; done; echo "$list"; }
{
    echo "input_paths: ['in/released.v', 'in/new.v']"
    echo "verilog_design1_top: 'lapidary_tf'"
    echo "verilog_design2_top: 'lapidary_tf'"
    echo "liberty_files: [$(quoted "$@")]"
    echo "registers: paired"
    echo "clock: ['clk_core', 'clk_ring']"
    echo "control_rule: off"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: ${EQUIV_BUDGET:-900}"
    echo "threads: ${EQUIV_THREADS:-8}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Exit 1 (not equivalent) is the expected answer. Exit 0 means that the
# change left every point as it was, and any other exit gave no answer.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cd - > /dev/null
grep -h "Verdict:" "$work/eqcheck.out" | tail -1 | cut -c1-200
if [ $status -ne 1 ]; then
    echo "eco_points.sh: the comparison ended with exit $status, not with a list of differences"
    exit 1
fi
python3 - "$work/report.json" "$points" <<'PY'
import json
import sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if comparison["differences_truncated"] or comparison["differences_found"] != len(comparison["differences"]):
    sys.exit("eco_points.sh: the list of differences is incomplete")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("eco_points.sh: not every point was compared")

# The listing of differences runs against a clock of its own. Where it ends
# early, the report still gives exit 1, and with a short budget it even leaves
# the truncation flag clear, so its diagnosis must be present and decide every
# point.
names = sorted({difference["candidate"] for difference in comparison["differences"]})
diagnosis = report.get("diagnosis")
if diagnosis is None:
    sys.exit("eco_points.sh: the report has no diagnosis, so the list may be incomplete")
if diagnosis["undecided"] != 0:
    sys.exit(f"eco_points.sh: the diagnosis left {diagnosis['undecided']} points undecided")
unlisted = {failing["candidate"] for failing in diagnosis["failing"]} - set(names)
if unlisted:
    sys.exit(f"eco_points.sh: the diagnosis names {len(unlisted)} points that the list lacks")
resources = report["resources"]
print(f"eco_points.sh: {resources['hardware_threads']} hardware threads, {resources['wall_s']:.1f} s")
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in names))
print(f"eco_points.sh: {len(names)} points differ of {comparison['compare_points_compared']} compared")
PY
