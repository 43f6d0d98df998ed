#!/usr/bin/env python3
# ============================================================================
# capacity_check.py : full-window seeds completed by the derivative
# ============================================================================

import re
import sys
from pathlib import Path

# The specification, section 13.5: with any queue drain, a slot ended by the
# event after next completes at least 11 full-window seeds and one ended by
# the age deadline at least 16, and a ten-seed event is never cut, except
# after a cut event whose discarded seed words delay it.
MINIMUM_BACK_TO_BACK = 11
MINIMUM_AGE_DEADLINE = 16
AGE_DEADLINE = 364

# The specification, section 13.5: after a cut event of 29 to 35 full-window
# seeds, itself after an event that was not cut, the ten-seed event that
# follows sends exactly 9 complete tracks and 1 truncated track, and no track
# is missing.
DISCARD_SEEDS = range(29, 36)
DISCARD_OUTCOME = (9, 1, 0)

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
pattern = (r"^event (\d+) truncated at cycle \d+ \((\d+) after its first stub word\): "
           r"(\d+) complete tracks, (\d+) truncated tracks, (\d+) tracks missing")
for match in re.finditer(pattern, log, re.M):
    truncated[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])

# ----------------------------------------------------------------------------
# Ten-seed events after a cut event
# ----------------------------------------------------------------------------


def after_discard(number):
    cut = number - 1
    return (cut > first and seeds[cut] in DISCARD_SEEDS and seeds[number] == 10
            and number + 1 < len(seeds))


def judge_after_discard(number):
    cut = number - 1
    label = f"event {number:2d}  {seeds[number]:2d} seeds  after a cut event of {seeds[cut]}"
    if cut - 1 in truncated:
        return f"{label}, which followed a cut event  FAIL"
    if cut not in truncated or truncated[cut][0] >= AGE_DEADLINE:
        return f"{label}, which was not cut by the event after next  FAIL"
    if number not in truncated:
        return f"{label}: not truncated, {DISCARD_OUTCOME[0]} complete required  FAIL"
    age, complete, partial, missing = truncated[number]
    verdict = "ok" if (complete, partial, missing) == DISCARD_OUTCOME else "FAIL"
    return (f"{label}: cut {age} cycles after its first stub word, {complete} complete, "
            f"{partial} truncated, {missing} missing, exactly {DISCARD_OUTCOME[0]}, "
            f"{DISCARD_OUTCOME[1]} and {DISCARD_OUTCOME[2]} required  {verdict}")


# ----------------------------------------------------------------------------
# Every full-window event
# ----------------------------------------------------------------------------

failed = 0
for number in range(first, len(seeds)):
    if after_discard(number):
        line = judge_after_discard(number)
        failed += line.endswith("FAIL")
        print(line)
        continue
    if number not in truncated:
        print(f"event {number:2d}  {seeds[number]:2d} seeds  not truncated")
        continue
    age, complete, _partial, _missing = truncated[number]
    minimum = MINIMUM_AGE_DEADLINE if age >= AGE_DEADLINE else MINIMUM_BACK_TO_BACK
    if seeds[number] <= 10:
        minimum = seeds[number] + 1
    verdict = "ok" if complete >= minimum else "FAIL"
    failed += verdict != "ok"
    print(f"event {number:2d}  {seeds[number]:2d} seeds  cut {age} cycles after its first stub word, "
          f"{complete} complete, at least {min(minimum, seeds[number])} required  {verdict}")
print(f"capacity_check.py: {len(seeds) - first} full-window events, {failed} failed")
sys.exit(1 if failed else 0)
