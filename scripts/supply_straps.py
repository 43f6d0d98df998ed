#!/usr/bin/env python3
# =============================================================================
# supply_straps.py : upper supply straps of a routed DEF
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Width, pitch and extent of the supply straps on the upper layers.")
parser.add_argument("layout", type=Path, help="final DEF")
parser.add_argument("--layers", nargs="+", default=["M8", "M9"])
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"supply_straps: {message}")


if not arguments.layout.is_file():
    fail(f"{arguments.layout} is missing")

# Stripes of the special nets
layer_names = "|".join(re.escape(layer) for layer in arguments.layers)
stripe = re.compile(rf"(?:ROUTED|NEW) ({layer_names}) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
scale = None
net = None
straps = defaultdict(list)
inside = False
with arguments.layout.open() as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = stripe.search(line)
            if match:
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps[(net, layer)].append(tuple(int(value) / scale for value in (width, x0, y0, x1, y1)))
if scale is None or not straps:
    fail(f"{arguments.layout} has no supply stripes on {', '.join(arguments.layers)}")

# Straps by net and layer
centres = {}
for (net, layer), shapes in sorted(straps.items()):
    vertical = shapes[0][1] == shapes[0][3]
    centres[(net, layer)] = sorted(shape[1] if vertical else shape[2] for shape in shapes)
    widths = sorted({shape[0] for shape in shapes})
    spans = sorted({(shape[2], shape[4]) if vertical else (shape[1], shape[3]) for shape in shapes})
    places = centres[(net, layer)]
    pitches = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
    print(f"{net} {layer} {'vertical' if vertical else 'horizontal'}: {len(shapes)} straps"
          f" {' and '.join(f'{width:g}' for width in widths)} um wide,"
          f" centres {places[0]:g} to {places[-1]:g}, pitch {', '.join(f'{pitch:g}' for pitch in pitches)},"
          f" from {', '.join(f'{low:g} to {high:g}' for low, high in spans)}")

# Space between the rails
for layer in arguments.layers:
    nets = [net for net, name in centres if name == layer]
    if len(nets) != 2:
        continue
    width = max(shape[0] for net in nets for shape in straps[(net, layer)])
    places = sorted(centres[(nets[0], layer)] + centres[(nets[1], layer)])
    gaps = sorted({round(b - a - width, 3) for a, b in zip(places, places[1:])})
    print(f"{layer} space between neighbouring straps: {', '.join(f'{gap:g}' for gap in gaps)} um")
