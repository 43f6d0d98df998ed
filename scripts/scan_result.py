#!/usr/bin/env python3
# =============================================================================
# scan_result.py : shift simulation log against the traced chains
# =============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: scan_result.py CHAINS_TABLE SHIFT_LOG PATTERN_BITS")
table_path, log_path, pattern_bits = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
for path in (table_path, log_path):
    if not path.is_file():
        sys.exit(f"scan_result: {path} is missing")

traced = {}
for line in table_path.read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    chain, clock, length, inversions, parity, buffers = line.split()
    traced[int(chain)] = (int(length), int(parity))
if not traced:
    sys.exit(f"scan_result: no chains in {table_path}")

line_format = re.compile(r"^SCAN chain (\d+) length (\d+) (inverted|true): (\d+) bits checked, (\d+) wrong, (\d+) known early$")
reported = {}
log = log_path.read_text().splitlines()
for line in log:
    match = line_format.match(line)
    if match:
        chain, length, sense, checked, wrong, early = match.groups()
        reported[int(chain)] = (int(length), int(sense == "inverted"), int(checked), int(wrong), int(early))

failures = []
for chain, (length, parity) in sorted(traced.items()):
    if chain not in reported:
        failures.append(f"chain {chain}: no result in the log")
        continue
    simulated_length, simulated_parity, checked, wrong, early = reported[chain]
    sense = "inverted" if parity else "true"
    if (simulated_length, simulated_parity) != (length, parity):
        failures.append(f"chain {chain}: simulated as {simulated_length} flops, {'inverted' if simulated_parity else 'true'}, "
                        f"traced as {length}, {sense}")
    elif checked < pattern_bits or wrong or early:
        failures.append(f"chain {chain}: {checked} bits checked, {wrong} wrong, {early} known early")
    else:
        print(f"scan_result: chain {chain}, {length} flops, {sense}: {checked} bits out as shifted in")
extra = sorted(set(reported) - set(traced))
if extra:
    failures.append(f"chains {extra} simulated but not traced")
if "SCAN PASS" not in log:
    failures.append("the bench did not end with SCAN PASS")

for failure in failures:
    print(f"scan_result: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"scan_result: {len(traced)} chains shifted, every bit as expected")
