#!/usr/bin/env python3
# =============================================================================
# setup_classes.py : setup ends by register class from sign-off timing facts
# =============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

from timing_facts import read_facts

parser = argparse.ArgumentParser(description="Setup ends by start and end register class, from one mode and corner of a sign-off run.")
parser.add_argument("facts", type=Path, help="sta.tsv of timing/MODE/CORNER")
parser.add_argument("--period-shift-ps", type=float, default=0.0,
                    help="added to every slack of a clk_core end, to read a layout at another period")
parser.add_argument("--below-ps", type=float, default=71.0, help="ends with less slack than this are counted")
parser.add_argument("--rows", type=int, default=12, help="classes shown, worst first")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"setup_classes: {message}")


# Facts
ends = []
clocks = {}


def take(fields):
    if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
        ends.append((float(fields[4]) * 1000, fields[5], fields[6]))
    elif fields[0] == "sink":
        clocks[fields[2].rsplit("/", 1)[0]] = fields[1]


read_facts(arguments.facts, take, fail)
if not ends or not clocks:
    fail(f"{arguments.facts} has no setup ends or no clock sinks")


# Classes
# A register class is its name without lane, bit and the synthesized suffix.
def register_class(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def on_core_clock(pin):
    instance = pin.rsplit("/", 1)[0]
    return clocks.get(instance, "clk_core") == "clk_core"


classes = collections.defaultdict(list)
for slack, end, start in ends:
    if on_core_clock(end):
        slack += arguments.period_shift_ps
    classes[(register_class(start), register_class(end))].append(slack)

below = sum(1 for values in classes.values() for slack in values if slack < arguments.below_ps)
worst = min(slack for values in classes.values() for slack in values)
print(f"{arguments.facts}: {len(ends)} setup ends, worst {worst:.1f} ps, "
      f"{below} below {arguments.below_ps:.0f} ps, clk_core slack shifted by {arguments.period_shift_ps:+.0f} ps")
print(f"{'worst':>7} {'ends':>5} {'below':>5}  start -> end")
ranked = sorted(classes.items(), key=lambda item: min(item[1]))
for (start, end), values in ranked[:arguments.rows]:
    count = sum(1 for slack in values if slack < arguments.below_ps)
    print(f"{min(values):7.1f} {len(values):5d} {count:5d}  {start} -> {end}")
