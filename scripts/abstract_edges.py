#!/usr/bin/env python3
# =============================================================================
# abstract_edges.py : abstract shapes near the edges and layer coverage
# =============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser(description="Edge distances, coverage and supply pins of a block abstract.")
parser.add_argument("lef", type=Path, help="abstract of the block")
parser.add_argument("layout", type=Path, help="final DEF, whose one layer blockage is the reserve")
parser.add_argument("--margin", type=float, default=0.031, help="list obstructions nearer an edge than this (um)")
arguments = parser.parse_args()

EDGES = ("north", "south", "west", "east")
SUPPLIES = ("VDD", "VSS")


def fail(message):
    sys.exit(f"abstract_edges: {message}")


for path in (arguments.lef, arguments.layout):
    if not path.is_file():
        fail(f"{path} is missing")

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
size = None
pins = defaultdict(list)
obstructions = defaultdict(list)
section = None
pin = None
layer = None
with arguments.lef.open() as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[layer].append((pin, rect))
            elif section == "obstruction":
                obstructions[layer].append(rect)
        elif words[0] == "POLYGON":
            fail(f"{arguments.lef} has polygons, which this script does not read")
if size is None or not obstructions:
    fail(f"{arguments.lef} has no size or no obstructions")
width, height = size
layers = sorted(set(obstructions) | set(pins), key=lambda name: (len(name), name))

# -----------------------------------------------------------------------------
# Reserve from the layout
# -----------------------------------------------------------------------------
scale = None
blockages = []
inside = False
with arguments.layout.open() as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            inside = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif inside and "LAYER" in line and "RECT" in line:
            words = line.replace("(", " ").replace(")", " ").split()
            blockages.append((words[words.index("LAYER") + 1], int(words[words.index("RECT") + 1])))
if scale is None or len(blockages) != 1:
    fail(f"{arguments.layout} has {len(blockages)} layer blockages, where the reserve is exactly one")
reserve_layer, reserve_edge = blockages[0][0], blockages[0][1] / scale
print(f"die {width:.3f} x {height:.3f} um, {reserve_layer} reserve from x {reserve_edge:.3f} um")


def union_area(rects, clip):
    left, bottom, right, top = clip
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    if not clipped:
        return 0.0
    xs = np.unique([value for rect in clipped for value in (rect[0], rect[2])])
    ys = np.unique([value for rect in clipped for value in (rect[1], rect[3])])
    covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in clipped:
        covered[np.searchsorted(xs, x0):np.searchsorted(xs, x1), np.searchsorted(ys, y0):np.searchsorted(ys, y1)] = True
    return float((np.diff(xs)[:, None] * np.diff(ys)[None, :] * covered).sum())


def distances(rect):
    x0, y0, x1, y1 = rect
    return {"north": height - y1, "south": y0, "west": x0, "east": width - x1}


# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
print("\ncoverage of the outline, of the reserve and west of it")
band = (reserve_edge, 0.0, width, height)
west = (0.0, 0.0, reserve_edge, height)
for name in layers:
    shapes = obstructions[name] + [rect for _, rect in pins[name]]
    whole = union_area(shapes, (0.0, 0.0, width, height)) / (width * height)
    in_band = union_area(shapes, band) / ((width - reserve_edge) * height)
    west_of_band = union_area(shapes, west) / (reserve_edge * height)
    print(f"  {name:6s} {100 * whole:5.1f}%  reserve {100 * in_band:5.1f}%  west of it {100 * west_of_band:5.1f}%")

# -----------------------------------------------------------------------------
# Nearest shapes
# -----------------------------------------------------------------------------
print("\nnearest shapes to each edge (um)")
for edge in EDGES:
    print(f"  {edge}")
    for name in layers:
        nearest = min((distances(rect)[edge] for rect in obstructions[name]), default=None)
        at_edge = [rect for _, rect in pins[name] if distances(rect)[edge] < 1e-6]
        others = [distances(rect)[edge] for _, rect in pins[name] if distances(rect)[edge] >= 1e-6]
        line = f"    {name:6s} obstruction {'-' if nearest is None else f'{nearest:.3f}':>7}"
        line += f"  pins at the edge {len(at_edge):3d}"
        if others:
            line += f"  nearest other pin {min(others):.3f}"
        print(line)

print(f"\nobstructions within {arguments.margin} um of an edge")
for name in sorted(obstructions, key=lambda name: (len(name), name)):
    for edge in EDGES:
        close = [rect for rect in obstructions[name] if distances(rect)[edge] < arguments.margin - 1e-9]
        if not close:
            continue
        across = edge in ("west", "east")
        depth = max((rect[2] - rect[0]) if across else (rect[3] - rect[1]) for rect in close)
        reach = min(distances(rect)[edge] for rect in close)
        spans = [(rect[1], rect[3]) if across else (rect[0], rect[2]) for rect in close]
        print(f"  {name:6s} {edge:5s} {len(close):4d} shapes from {reach:.3f} um, deepest {depth:.3f} um,"
              f" along {min(span[0] for span in spans):.3f} to {max(span[1] for span in spans):.3f}")

# -----------------------------------------------------------------------------
# Reserve
# -----------------------------------------------------------------------------
reaching = [rect for rect in obstructions[reserve_layer] if rect[2] > reserve_edge + 1e-9]
last = max((rect[2] for rect in obstructions[reserve_layer] if rect[0] < reserve_edge), default=None)
in_reserve = [name for name, rect in pins[reserve_layer] if rect[2] > reserve_edge]
print(f"\n{reserve_layer} obstructions reaching east of x {reserve_edge:.3f}: {len(reaching)},"
      f" nearest ends at x {'-' if last is None else f'{last:.3f}'}")
print(f"{reserve_layer} pin shapes in the reserve: {len(in_reserve)}")

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
for net in SUPPLIES:
    rects = sorted({rect for name in pins for pin, rect in pins[name] if pin == net})
    on = sorted({name for name in pins for pin, _ in pins[name] if pin == net})
    print(f"\n{net} on {', '.join(on) or 'no layer'}: {len(rects)} shapes")
    for x0, y0, x1, y1 in rects:
        print(f"  x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}")

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
print("\nsignal pins by edge and layer")
for edge in EDGES:
    counts = defaultdict(int)
    for name in pins:
        for pin, rect in pins[name]:
            if pin not in SUPPLIES and distances(rect)[edge] < 1e-6:
                counts[name] += 1
    print(f"  {edge}: {', '.join(f'{count} on {name}' for name, count in sorted(counts.items())) or 'none'}")
