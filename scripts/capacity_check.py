#!/usr/bin/env python3
# ============================================================================
# capacity_check.py : full-window seeds completed by the derivative
# ============================================================================

import re
import sys
from pathlib import Path

# The specification, section 13.5: with any queue drain, a slot ended by the
# event after next completes at least 11 full-window seeds and one ended by
# the age deadline at least 16, and a ten-seed event is never cut.
MINIMUM_BACK_TO_BACK = 11
MINIMUM_AGE_DEADLINE = 16
AGE_DEADLINE = 364

if len(sys.argv) != 3:
    sys.exit("usage: capacity_check.py CASE_FOLDER SIMULATOR_LOG")
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
from gen_wide_cases import EVENT_SEEDS  # noqa: E402

lines = [line for line in Path(sys.argv[1], "events.hex").read_text().splitlines()
         if line.strip() and not line.startswith("//")]
seeds = [int(line, 16) >> 48 for line in lines]
first = len(seeds) - len(EVENT_SEEDS)
if first < 0 or tuple(seeds[first:]) != EVENT_SEEDS:
    sys.exit(f"capacity_check.py: the case set does not end with events of {EVENT_SEEDS} seeds")

log = Path(sys.argv[2]).read_text()
if not re.search(r"^BENCH PASS$", log, re.M):
    sys.exit("capacity_check.py: the run did not pass")
if not re.search(rf"^events {len(seeds)}, track words", log, re.M):
    sys.exit(f"capacity_check.py: the run did not close {len(seeds)} events")
truncated = {}
pattern = r"^event (\d+) truncated at cycle \d+ \((\d+) after its first stub word\): (\d+) complete tracks"
for match in re.finditer(pattern, log, re.M):
    truncated[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

failed = 0
for number in range(first, len(seeds)):
    if number not in truncated:
        print(f"event {number:2d}  {seeds[number]:2d} seeds  not truncated")
        continue
    age, complete = truncated[number]
    minimum = MINIMUM_AGE_DEADLINE if age >= AGE_DEADLINE else MINIMUM_BACK_TO_BACK
    if seeds[number] <= 10:
        minimum = seeds[number] + 1
    verdict = "ok" if complete >= minimum else "FAIL"
    failed += verdict != "ok"
    print(f"event {number:2d}  {seeds[number]:2d} seeds  cut {age} cycles after its first stub word, "
          f"{complete} complete, at least {min(minimum, seeds[number])} required  {verdict}")
print(f"capacity_check.py: {len(seeds) - first} full-window events, {failed} failed")
sys.exit(1 if failed else 0)
