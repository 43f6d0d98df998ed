#!/usr/bin/env bash
# =============================================================================
# equiv.sh : equivalence of a layout netlist with the RTL
# =============================================================================

set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs in in/.
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
libraries=()
for library in $EQUIV_LIBS; do libraries+=(--lib "$library"); done
removed=()
for port in $EQUIV_REMOVE; do removed+=(--remove-port "$port"); done
mapfile -t sources < "$EQUIV_SOURCES"
gatesyn ref --top "$EQUIV_TOP" -G "LANES=$EQUIV_LANES" --threads "$EQUIV_THREADS" "${libraries[@]}" "${removed[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The ports taken off the reference leave the netlist copy too. Their nets
# stay behind as wires.
edits=()
for port in $EQUIV_REMOVE; do
    edits+=(-e "/^ *$port,\$/d" -e "s/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}$port;\$/\1wire \2$port;/")
done
sed "${edits[@]}" "$EQUIV_NETLIST" > "$work/in/net.v"
for port in $EQUIV_REMOVE; do
    if grep -q "^ *output .*\b$port;" "$work/in/net.v"; then echo "equiv.sh: $port is still an output"; exit 1; fi
done

cp -rl "$EQUIV_STAGES" "$work/in/stages" 2>/dev/null || cp -r "$EQUIV_STAGES" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# The reference holds an x (a branch of the ring snapshot that its mux never
# selects), so golden_x is dont_care. Two asynchronous clocks need
# control_rule off, which leaves glitches and crossings unchecked.
quoted() { local list=""; for word in "$@"; do list+="${list:+, }'$word'"; done; echo "$list"; }
held=""
for pair in $EQUIV_HOLD; do held+="${held:+, }${pair%%=*}: ${pair#*=}"; done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(quoted $EQUIV_LIBS)]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $EQUIV_CLOCKS)]"
    echo "control_rule: off"
    echo "constants: {$held}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "threads: $EQUIV_THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | tail -1 | cut -c1-400
exit $status
