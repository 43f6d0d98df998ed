#!/usr/bin/env python3
# =============================================================================
# hold_summary.py : hold ends by class from sign-off timing facts
# =============================================================================

import argparse
import collections
import sys
from pathlib import Path

from timing_facts import read_facts

INTERFACES = {
    "stub": ("stub_",),
    "seed": ("seed_",),
    "track": ("track_",),
    "ring": ("ring_",),
    "scan": ("scan_in", "scan_out"),
}

parser = argparse.ArgumentParser(description="Hold ends by class from one mode and corner of a sign-off run.")
parser.add_argument("facts", type=Path, help="sta.tsv of timing/MODE/CORNER")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"hold_summary: {message}")


# Facts
ends = []
macro_pins = set()
gate_cells = set()
sinks = collections.defaultdict(list)
worst = None


def take(fields):
    global worst
    kind = fields[0]
    if kind == "slack" and fields[1] == "min":
        ends.append((float(fields[4]) * 1000, fields[3] == "1", fields[5], fields[6]))
    elif kind == "worst" and fields[1] == "min":
        worst = float(fields[2]) * 1000
    elif kind == "macro_pin":
        macro_pins.add(fields[1])
    elif kind == "cell" and fields[1].startswith("ICG"):
        gate_cells.update(fields[3:])
    elif kind == "sink":
        sinks[fields[1]].append(float(fields[3]) * 1000)


read_facts(arguments.facts, take, fail)
if not ends or worst is None:
    fail(f"{arguments.facts} has no hold ends")


# Classes
def side(pin, is_start):
    if "/" not in pin:
        return "input" if is_start else "output"
    if pin in macro_pins:
        return "macro"
    instance, name = pin.rsplit("/", 1)
    if instance in gate_cells and not is_start:
        return "clock gate"
    if name == "SI" and not is_start:
        return "scan input"
    return "register"


classes = {}
for slack, _, end, start in ends:
    key = f"{side(start, True)} to {side(end, False)}"
    entry = classes.setdefault(key, {"ends": 0, "under5": 0, "under10": 0, "worst": None})
    entry["ends"] += 1
    entry["under5"] += slack < 5
    entry["under10"] += slack < 10
    if entry["worst"] is None or slack < entry["worst"][0]:
        entry["worst"] = (slack, start, end)

print(f"{arguments.facts}: worst hold {worst:.1f} ps over {len(ends)} ends")
print(f"{'class':26s} {'worst':>7s} {'ends':>6s} {'<5':>4s} {'<10':>4s}  worst path")
for key in sorted(classes):
    entry = classes[key]
    slack, start, end = entry["worst"]
    print(f"{key:26s} {slack:7.1f} {entry['ends']:6d} {entry['under5']:4d} {entry['under10']:4d}  {start} -> {end}")
if abs(min(entry["worst"][0] for entry in classes.values()) - worst) > 0.05:
    fail("the worst of the classes is not the run's worst hold")

# Ports by interface
print()
print(f"{'interface':10s} {'direction':9s} {'worst':>7s} {'ends':>5s}  port")
for interface, prefixes in INTERFACES.items():
    for direction in ("input", "output"):
        found = []
        for slack, _, end, start in ends:
            pin = start if direction == "input" else end
            if "/" not in pin and pin.startswith(prefixes):
                found.append((slack, pin))
        if found:
            slack, pin = min(found)
            print(f"{interface:10s} {direction:9s} {slack:7.1f} {len(found):5d}  {pin}")

# Clock arrivals
print()
for clock, times in sorted(sinks.items()):
    mean = sum(times) / len(times)
    print(f"{clock:10s} {len(times):6d} registers, {min(times):.1f} to {max(times):.1f} ps, mean {mean:.1f} ps, "
          f"skew {max(times) - min(times):.1f} ps")
