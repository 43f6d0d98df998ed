#!/usr/bin/env python3
# =============================================================================
# pin_groups.py : pin order file by edge, bus and spacing
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from statistics import median

parser = argparse.ArgumentParser(description="Buses, positions and spacing of the pins of a pin order file.")
parser.add_argument("pins", type=Path, help="pin order file of the hand-off")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"pin_groups: {message}")


if not arguments.pins.is_file():
    fail(f"{arguments.pins} is missing")

# Pins by edge, in file order
edges = defaultdict(list)
with arguments.pins.open() as listing:
    for line in listing:
        words = line.split()
        if not words or words[0] == "edge":
            continue
        if len(words) != 5:
            fail(f"cannot read '{line.strip()}'")
        edge, port, layer, x, y = words
        edges[edge].append((port, layer, float(x), float(y)))
if not edges:
    fail(f"{arguments.pins} lists no pin")


def spread(gaps):
    if not gaps:
        return "none"
    return f"min {min(gaps):.3f}, median {median(gaps):.3f}, max {max(gaps):.3f}"


for edge, pins in edges.items():
    along = 3 if edge in ("west", "east") else 2
    print(f"{edge}: {len(pins)} pins on {', '.join(sorted({pin[1] for pin in pins}))}")

    # Consecutive bits of one bus
    groups = []
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin[0])
        if groups and groups[-1][0] == bus and bus != pin[0]:
            groups[-1][1].append(pin)
        else:
            groups.append((bus, [pin]))
    for bus, members in groups:
        first, last = members[0], members[-1]
        label = first[0] if len(members) == 1 else f"{first[0]} to {last[0]}"
        print(f"  {label:44s} {first[along]:8.3f} to {last[along]:8.3f}  ({len(members)})")

    # Spacing
    positions = [pin[along] for pin in pins]
    print(f"  gaps: {spread([abs(b - a) for a, b in zip(positions, positions[1:])])}")
    ring = [pin for pin in pins if pin[0].startswith("ring_")]
    if ring and len(ring) < len(pins):
        others = [pin for pin in pins if not pin[0].startswith("ring_")]
        print(f"  gaps between ring pins: {spread([abs(b[along] - a[along]) for a, b in zip(ring, ring[1:])])}")
        print(f"  gaps between the other pins: {spread([abs(b[along] - a[along]) for a, b in zip(others, others[1:])])}")
