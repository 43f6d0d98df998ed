#!/usr/bin/env python3
# ============================================================================
# net_layers.py : wire length and vias of listed nets by layer
# ============================================================================

import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    sys.exit(f"net_layers.py: {message}")


if len(sys.argv) != 3:
    fail("usage: net_layers.py FINAL.def NETS.txt")
wanted = {line.strip().replace("\\", "") for line in Path(sys.argv[2]).read_text().splitlines() if line.strip()}
if not wanted:
    fail(f"{sys.argv[2]} lists no net")
text = Path(sys.argv[1]).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not units or not section:
    fail(f"{sys.argv[1]} has no units or no NETS section")
scale = int(units.group(1))

# A routed statement is a layer, then points, each ( x y ) with * for a
# coordinate that repeats, and via names between the points. A patch
# (RECT) adds no length.
lengths = Counter()
vias = Counter()
found = set()
for statement in section.group(1).split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        continue
    name = words[1].replace("\\", "")
    if name not in wanted:
        continue
    found.add(name)
    body = statement.split("+ ROUTED", 1)
    if len(body) == 1:
        continue
    for piece in re.split(r"\bNEW\b", body[1]):
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", piece)
        layer = None
        last = None
        for x, y, word in tokens:
            if word:
                if layer is None:
                    layer = word
                elif word not in ("+", "SHAPE", "STRIPE", "RECT", "VIRTUAL", "MASK") and not word.isdigit():
                    vias[word] += 1
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
missing = wanted - found
if missing:
    fail(f"{len(missing)} listed nets are not in the DEF, such as {sorted(missing)[0]}")

print(f"# {len(found)} nets of {sys.argv[2]}")
print(f"# {'layer':<8} {'wire (um)':>10}")
for layer in sorted(lengths, key=lambda name: (len(name), name)):
    print(f"{layer:<10} {lengths[layer] / scale:>10.1f}")
print(f"# {'via':<24} {'count':>6}")
for via in sorted(vias):
    print(f"{via:<26} {vias[via]:>6}")
