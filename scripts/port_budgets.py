#!/usr/bin/env python3
# =============================================================================
# port_budgets.py : port budgets and exceptions of a hand-off SDC
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Port delays by bus and clock, reference pins and exceptions of an SDC.")
parser.add_argument("sdc", type=Path, help="hand-off constraints")
arguments = parser.parse_args()

KEPT = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_max_delay", "set_false_path",
        "set_case_analysis")


def fail(message):
    sys.exit(f"port_budgets: {message}")


if not arguments.sdc.is_file():
    fail(f"{arguments.sdc} is missing")
commands = arguments.sdc.read_text().replace("\\\n", " ").splitlines()

# Port delays
delay = re.compile(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                   r"-add_delay -reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]")
budgets = defaultdict(set)
references = defaultdict(set)
count = 0
for command in commands:
    match = delay.search(command)
    if not match:
        continue
    direction, value, clock, bound, reference, port = match.groups()
    budgets[(re.sub(r"\[\d+\]$", "", port), direction, clock)].add((bound, float(value)))
    references[clock].add(reference)
    count += 1
if not count:
    fail(f"{arguments.sdc} sets no port delay against a reference pin")

print(f"{'ports':16s} {'way':6s} {'clock':9s} {'max (ps)':>9s} {'min (ps)':>9s}")
for (bus, direction, clock), values in sorted(budgets.items()):
    bounds = defaultdict(set)
    for bound, value in values:
        bounds[bound].add(value)
    columns = [", ".join(f"{value:g}" for value in sorted(bounds[bound])) for bound in ("max", "min")]
    print(f"{bus:16s} {direction:6s} {clock:9s} {columns[0]:>9s} {columns[1]:>9s}")
print(f"{count} port delays")
for clock, pins in sorted(references.items()):
    print(f"reference {clock}: {', '.join(sorted(pins))}")

# Clocks and exceptions
print()
for command in commands:
    if command.strip().startswith(KEPT):
        print(" ".join(command.split()))
