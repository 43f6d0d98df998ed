#!/usr/bin/env python3
# =============================================================================
# net_changes.py : nets that differ between two routed DEFs
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="Nets of a changed layout whose pins or wires differ from its start.")
parser.add_argument("start", type=Path, help="final DEF of the layout that the change starts from")
parser.add_argument("changed", type=Path, help="final DEF of the changed layout")
parser.add_argument("--listed", type=int, default=20, help="neighbours named at most")
arguments = parser.parse_args()

KEYWORDS = {"+", "ROUTED", "RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE", "USE"}


def fail(message):
    sys.exit(f"net_changes: {message}")


def read_nets(path):
    if not path.is_file():
        fail(f"{path} is missing")
    nets = {}
    name = None
    inside = False
    with path.open() as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = [line.strip()]
            elif inside and name is not None:
                nets[name].append(line.strip())
    if not nets:
        fail(f"{path} has no NETS section")
    return {name: split(lines) for name, lines in nets.items()}


def split(lines):
    text = " ".join(lines)
    at = text.find("+ ROUTED")
    return (text, "") if at < 0 else (text[:at], text[at:])


# A single point before a via only places the via, so a layer counts for a
# net only with a second point or a patch (RECT).
def metal(wiring):
    found = set()
    for piece in re.split(r"\bNEW\b", wiring.replace("+ ROUTED", " ", 1)):
        words = re.sub(r"\([^)]*\)", " ", piece).split()
        if not words:
            continue
        points = len(re.findall(r"\(", re.sub(r"RECT\s*\([^)]*\)", "", piece)))
        if points >= 2 or "RECT" in words:
            found.add(words[0])
        found.update(word for word in words[1:] if word not in KEYWORDS and not re.fullmatch(r"[-\d.;]+", word))
    return found


def by_layer(names, *layouts):
    counts = Counter()
    for name in names:
        counts.update(set().union(*(metal(layout[name][1]) for layout in layouts if name in layout)))
    order = sorted(counts, key=lambda layer: (not re.fullmatch(r"M\d+", layer), len(layer), layer))
    return ", ".join(f"{layer} {counts[layer]}" for layer in order) or "none"


start = read_nets(arguments.start)
changed = read_nets(arguments.changed)
new = sorted(set(changed) - set(start))
gone = sorted(set(start) - set(changed))
print(f"nets: {len(start)} at the start, {len(changed)} in the changed layout, {len(new)} new, {len(gone)} gone")

# Same nets, other pins or other wires
reconnected = []
neighbours = []
for name in sorted(set(start) & set(changed)):
    if start[name] == changed[name]:
        continue
    if start[name][0] != changed[name][0]:
        reconnected.append(name)
    else:
        neighbours.append(name)
print(f"nets with other pins: {len(reconnected)}, with the same pins and other wires: {len(neighbours)}")
print(f"changed nets, new or with other pins: {len(new) + len(reconnected)},"
      f" with the neighbours: {len(new) + len(reconnected) + len(neighbours)}")

# Layers and vias of the wiring, before or after
print(f"changed nets by layer and via: {by_layer(new + reconnected, start, changed)}")
print(f"neighbours by layer and via: {by_layer(neighbours, start, changed)}")
print(f"neighbours: {' '.join(neighbours[:arguments.listed])}{' ...' if len(neighbours) > arguments.listed else ''}")
