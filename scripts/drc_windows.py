#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : die windows read by the sign-off's DRC draws
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows.py: {message}")


# The sign-off cuts the die into a grid of about 10 um and runs its deck on a
# clipped copy of the layout for each window that it draws. The copy keeps
# whole cells and wires that reach into the window, and a macro's pins crowd
# at its edge, so the window is the grid cell at the middle of the span of
# shape centres, with the outer hundredth on each side left out.
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# Macros and cell rows of the routed DEF, in um. Rows are cut around the
# macros, so the area of rows in a window is what cells can fill there.
def floor_shapes(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        macros.append((name.replace("\\", ""), (left, bottom, left + width, bottom + height)))
    if not macros:
        fail(f"{def_file}: no macro of the given LEF files is placed")
    site_height = None
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    ys = sorted({row[1] for row in rows})
    if len(ys) < 2:
        fail(f"{def_file}: fewer than two rows")
    site_height = ys[1] - ys[0]
    rows = [(x, y, x + length, y + site_height) for x, y, length in rows]
    return macros, rows


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    pitch_x = width / columns
    pitch_y = height / rows
    xs = []
    ys = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < pitch_x / 2 and box.height() < pitch_y / 2:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if len(xs) < 100:
        fail(f"{path}: only {len(xs)} shapes smaller than half a window")
    xs.sort()
    ys.sort()
    spans = []
    for values in (xs, ys):
        low = values[len(values) // 100]
        high = values[len(values) - 1 - len(values) // 100]
        spans.append((low, high))
    (left, right), (bottom, top_edge) = spans
    if right - left > 1.5 * pitch_x or top_edge - bottom > 1.5 * pitch_y:
        fail(f"{path}: shapes span {right - left:.1f} x {top_edge - bottom:.1f} um, more than a window")
    column = int((left + right) / 2 // pitch_x)
    row = int((bottom + top_edge) / 2 // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: window ({column}, {row}) lies outside the grid")
    return column, row


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--def", dest="def_file", help="routed DEF, to describe the windows never read")
parser.add_argument("--lef", action="append", default=[], help="a macro LEF file, for the macros' sizes")
parser.add_argument("draws", nargs="+", help="sign-off output folders of the DRC check")
args = parser.parse_args()
columns, rows = args.grid
width, height = args.die

read = set()
for folder in args.draws:
    report = Path(folder, "report.json")
    text = report.read_text() if report.exists() else ""
    match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", text)
    if not match:
        fail(f"{report}: no count of the windows that the deck ran on")
    if int(match.group(2)) != columns * rows:
        fail(f"{report}: the die has {match.group(2)} windows, not {columns} x {rows}")
    windows = sorted(Path(folder, "drc").glob("window*.gds"))
    found = {window_of(path, columns, rows, width, height) for path in windows}
    if len(windows) != int(match.group(1)) or len(found) != len(windows):
        fail(f"{folder}: {len(windows)} window files and {len(found)} distinct windows, "
             f"where the report gives {match.group(1)}")
    new = found - read
    read |= found
    print(f"{folder}: {len(found)} windows, {len(new)} not read before, "
          f"{len(read)} of {columns * rows} read so far ({100 * len(read) / (columns * rows):.1f}%)")

missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in read)
print(f"union: {len(read)} of {columns * rows} windows ({100 * len(read) / (columns * rows):.1f}% of the die)")
if missing:
    print("not read: " + " ".join(f"({column},{row})" for column, row in missing))
if missing and args.def_file:
    macros, cell_rows = floor_shapes(args.def_file, args.lef)
    pitch_x = width / columns
    pitch_y = height / rows
    for column, row in missing:
        box = (column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
        area = pitch_x * pitch_y
        under = [(name, overlap(box, shape)) for name, shape in macros if overlap(box, shape) > 0]
        sram = sum(share for _, share in under)
        cells = sum(overlap(box, shape) for shape in cell_rows)
        names = ", ".join(name for name, _ in under) or "no macro"
        print(f"  ({column},{row}) x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um: "
              f"SRAM {100 * sram / area:.0f}%, cell rows {100 * cells / area:.0f}%; {names}")
