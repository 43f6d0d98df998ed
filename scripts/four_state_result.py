#!/usr/bin/env python3
# =============================================================================
# four_state_result.py : four-state reset runs, judged from their logs
# =============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) < 2:
    sys.exit("usage: four_state_result.py LOG...")

summary = re.compile(r"^FOUR-STATE samples (\d+) core, (\d+) ring, (\d+) unknown; "
                     r"(\d+) events closed, (\d+) ring reads answered$")
failed = 0
for path in map(Path, sys.argv[1:]):
    if not path.is_file():
        print(f"four_state_result: FAIL {path}: no log")
        failed += 1
        continue
    lines = path.read_text().splitlines()
    figures = [summary.match(line) for line in lines]
    figures = [match.groups() for match in figures if match]
    errors = [line for line in lines if "four-state:" in line or re.match(r"^(ERROR|FATAL|Error)", line)]
    problem = None
    if not figures:
        problem = "no summary line"
    else:
        core, ring, unknown, closed, answered = map(int, figures[-1])
        if core == 0 or ring == 0:
            problem = f"{core} core and {ring} ring samples"
        elif unknown or closed != 3 or answered != 2:
            problem = f"{unknown} unknown samples, {closed} of 3 events closed, {answered} of 2 ring reads answered"
    if problem is None and errors:
        problem = errors[0].strip()
    if problem is None and "FOUR-STATE PASS" not in lines:
        problem = "no FOUR-STATE PASS"
    if problem:
        print(f"four_state_result: FAIL {path}: {problem}")
        for line in errors[:5]:
            print(f"    {line.strip()}")
        failed += 1
    else:
        print(f"four_state_result: PASS {path}: {core} core and {ring} ring samples, none unknown, "
              f"{closed} events closed, {answered} ring reads answered")
sys.exit(1 if failed else 0)
