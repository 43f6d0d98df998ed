#!/usr/bin/env python3
# =============================================================================
# cell_leakage.py : standard-cell leakage of a netlist by flavour
# =============================================================================

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

parser = argparse.ArgumentParser(description="Leakage of the standard cells of a netlist, by flavour, at one corner.")
parser.add_argument("netlist", type=Path, help="flat Verilog netlist")
parser.add_argument("corner", choices=("SS", "TT", "FF"))
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"cell_leakage: {message}")


# Liberty
# A cell's leakage is its group without a 'when' on the VDD pin, which the
# ASAP7 views give as the mean over the states.
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
library_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
cell_pattern = re.compile(r"^\s*cell \((\S+)\)", re.M)
group_pattern = re.compile(r"leakage_power \(\) \{([^}]*)\}")
leakage = {}
for flavour in FLAVOURS.values():
    for group, stamp in GROUPS.items():
        files = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{arguments.corner}_nldm_{stamp}.lib*"))
        if len(files) != 1:
            fail(f"expected one {group} {flavour} {arguments.corner} library in {library_dir}, found {len(files)}")
        opener = gzip.open if files[0].suffix == ".gz" else open
        with opener(files[0], "rt") as handle:
            text = handle.read()
        if 'leakage_power_unit : "1pW"' not in text:
            fail(f"{files[0].name} does not give leakage in pW")
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            values = [body for body in group_pattern.findall(text, start, end)
                      if "when" not in body and "VDD" in body]
            if len(values) != 1:
                fail(f"{name} in {files[0].name} has {len(values)} unconditioned VDD leakage groups")
            leakage[name] = float(re.search(r"value : ([0-9.eE+-]+)", values[0]).group(1)) * 1e-12

# Netlist
if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")
instance_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
watts = collections.Counter()
counts = collections.Counter()
as_rvt = 0.0
for match in instance_pattern.finditer(arguments.netlist.read_text()):
    cell, flavour = match.groups()
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if cell not in leakage:
        fail(f"no Liberty leakage for {cell}")
    watts[flavour] += leakage[cell]
    counts[flavour] += 1
    twin = re.sub(r"_(L|SL)$", "_R", cell) if flavour == "L" else cell
    as_rvt += leakage.get(twin, leakage[cell])
if not counts:
    fail(f"no standard cells in {arguments.netlist}")

total = sum(watts.values())
print(f"{arguments.netlist} at {arguments.corner}: {sum(counts.values())} cells, leakage {total * 1e3:.4f} mW")
for flavour in FLAVOURS:
    print(f"  {flavour:2s} {counts[flavour]:6d} cells {watts[flavour] * 1e3:8.4f} mW")
print(f"  with every LVT cell as its RVT twin: {as_rvt * 1e3:.4f} mW")
