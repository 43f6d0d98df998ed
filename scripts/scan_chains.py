#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced in a layout netlist
# =============================================================================

import argparse
import os
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, read_pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--stitched", type=Path, help="chain list written by the stitching step")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--enable", default="scan_en")
parser.add_argument("--balance", type=float, default=0.05)
parser.add_argument("--lef", nargs="*")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# -----------------------------------------------------------------------------
# Netlist and cell views
# -----------------------------------------------------------------------------
lef_files = arguments.lef
if not lef_files:
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef"
    lef_files = sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(platform.glob("fakeram7_*.lef"))
if not lef_files:
    sys.exit("scan_chains: no LEF files (FLOW_HOME unset?)")
for path in [arguments.netlist, *(Path(lef) for lef in lef_files)]:
    if not Path(path).is_file():
        sys.exit(f"scan_chains: {path} is missing")

try:
    directions = read_pin_directions(lef_files)
    design = Netlist(arguments.netlist)
except (NetlistError, OSError) as error:
    sys.exit(f"scan_chains: {error}")


def is_scan_flop(cell):
    pins = directions.get(cell, {})
    return "SI" in pins and "SE" in pins


def is_clock_gate(cell):
    return "GCLK" in directions.get(cell, {})


def is_flop(cell):
    pins = directions.get(cell, {})
    return "CLK" in pins and not is_clock_gate(cell)


def passes(cell):
    """Buffers and inverters that repair may put into a path: (input, inverts)."""
    pins = directions.get(cell, {})
    if set(pins) - {"VDD", "VSS"} != {"A", "Y"}:
        return None
    if cell.startswith(("BUF", "HB")):
        return ("A", False)
    if cell.startswith(("INV", "CKINV")):
        return ("A", True)
    return None


def driver_of(net):
    try:
        return design.driver(net, directions)
    except NetlistError as error:
        sys.exit(f"scan_chains: {error}")


def source_of(net, through_gates=False, limit=64):
    """Port behind buffers and inverters (and clock gates), and the inversions."""
    inversions = 0
    for _ in range(limit):
        driver = driver_of(net)
        if driver is None:
            return None, inversions, f"net {net} is undriven"
        if driver[0] == "port":
            return driver[1], inversions, None
        instance, pin = driver
        cell, pins = design.instances[instance]
        step = passes(cell)
        if step is None and through_gates and is_clock_gate(cell) and pin == "GCLK":
            step = ("CLK", False)
        if step is None:
            return None, inversions, f"net {net} is driven by {cell} {instance}/{pin}"
        if step[0] not in pins:
            return None, inversions, f"{instance}/{step[0]} is open"
        inversions += step[1]
        net = pins[step[0]]
    return None, inversions, f"more than {limit} cells behind {net}"


# -----------------------------------------------------------------------------
# Chains, traced back from each scan output
# -----------------------------------------------------------------------------
scan_flops = {name for name, (cell, _) in design.instances.items() if is_scan_flop(cell)}
chains = []
placed = {}
for chain in range(arguments.chains):
    port = f"scan_out[{chain}]"
    if design.ports.get(port) != "output":
        fail(f"chain {chain}: no output port {port}")
        chains.append(None)
        continue
    net = design.net(port)
    flops, inverters, buffers = [], 0, 0
    broken = None
    while True:
        driver = driver_of(net)
        if driver is None:
            broken = f"net {net} is undriven"
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                broken = f"reaches port {driver[1]}"
            break
        instance, pin = driver
        cell, pins = design.instances[instance]
        step = passes(cell)
        if is_scan_flop(cell) and pin in ("Q", "QN"):
            if instance in placed:
                broken = f"{instance} already stands in chain {placed[instance]}"
                break
            placed[instance] = chain
            flops.append(instance)
            inverters += pin == "QN"
            next_pin = "SI"
        elif step is not None:
            next_pin = step[0]
            buffers += not step[1]
            inverters += step[1]
        else:
            broken = f"net {net} is driven by {cell} {instance}/{pin}, not by a scan flop, buffer or inverter"
            break
        if next_pin not in pins:
            broken = f"{instance}/{next_pin} is open"
            break
        net = pins[next_pin]
    flops.reverse()
    if broken:
        fail(f"chain {chain}: broken after {len(flops)} flops from {port}: {broken}")
        chains.append(None)
        continue

    # Clock of each flop, through the clock tree and clock gates
    clocks = {}
    for instance in flops:
        clock, inversions, problem = source_of(design.instances[instance][1].get("CLK", ""), through_gates=True)
        key = f"{clock}{' inverted' if inversions % 2 else ''}" if clock else f"none ({problem})"
        clocks[key] = clocks.get(key, 0) + 1
    chains.append({"flops": flops, "inversions": inverters, "buffers": buffers,
                   "parity": inverters % 2, "clocks": clocks})

# -----------------------------------------------------------------------------
# Whole-design checks
# -----------------------------------------------------------------------------
unchained = sorted(scan_flops - set(placed))
if unchained:
    fail(f"{len(unchained)} scan flops in no chain, such as {', '.join(unchained[:3])}")

traced = [chain for chain in chains if chain]
for index, chain in enumerate(chains):
    if chain and len(chain["clocks"]) != 1:
        fail(f"chain {index}: clocks mix: {chain['clocks']}")
domains = [next(iter(chain["clocks"])) for chain in traced]
core_lengths = [len(chain["flops"]) for chain in traced if next(iter(chain["clocks"])) == "clk_core"]
if len(traced) == arguments.chains:
    if domains.count("clk_core") != arguments.chains - 1 or domains.count("clk_ring") != 1:
        fail(f"chain clocks {domains}, expected one chain on clk_ring and the rest on clk_core")
if core_lengths:
    spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
    if spread > arguments.balance:
        fail(f"clk_core chains from {min(core_lengths)} to {max(core_lengths)} flops, "
             f"{100 * spread:.1f}% apart, limit {100 * arguments.balance:.0f}%")

# Scan enable at every scan flop and clock gate, not inverted
enable_faults = []
for name, (cell, pins) in design.instances.items():
    if not (is_scan_flop(cell) or is_clock_gate(cell)):
        continue
    source, inversions, problem = source_of(pins.get("SE", ""))
    if source != arguments.enable or inversions % 2:
        enable_faults.append(f"{name}/SE ({problem or f'{source}, {inversions} inversions'})")
if enable_faults:
    fail(f"{len(enable_faults)} test enables not driven by {arguments.enable}, such as {enable_faults[0]}")

left_out = {}
for name, (cell, _) in design.instances.items():
    if is_flop(cell) and not is_scan_flop(cell):
        left_out.setdefault(cell, []).append(name)

# -----------------------------------------------------------------------------
# Comparison with the stitching list
# -----------------------------------------------------------------------------
if arguments.stitched:
    if not arguments.stitched.is_file():
        fail(f"stitching list {arguments.stitched} is missing")
    else:
        listed = {}
        for line in arguments.stitched.read_text().splitlines():
            if line.strip():
                chain, name = line.split(maxsplit=1)
                listed.setdefault(int(chain), []).append(name.strip())
        for index, chain in enumerate(chains):
            if not chain:
                continue
            expected = listed.get(index, [])
            if expected == chain["flops"]:
                continue
            first = next((position for position, (a, b) in enumerate(zip(expected, chain["flops"])) if a != b),
                         min(len(expected), len(chain["flops"])))
            fail(f"chain {index}: netlist order differs from the stitching list at position {first} "
                 f"({len(chain['flops'])} flops traced, {len(expected)} listed)")
        extra = sorted(set(listed) - set(range(arguments.chains)))
        if extra:
            fail(f"stitching list names chains {extra} beyond {arguments.chains}")

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
arguments.out.mkdir(parents=True, exist_ok=True)
with open(arguments.out / "chains.txt", "w") as table:
    table.write(f"# {arguments.netlist}\n")
    table.write("# chain  clock     length  inversions  parity  buffers\n")
    for index, chain in enumerate(chains):
        if chain:
            table.write(f"{index:7d}  {next(iter(chain['clocks'])):8s}  {len(chain['flops']):6d}  "
                        f"{chain['inversions']:10d}  {chain['parity']:6d}  {chain['buffers']:7d}\n")
with open(arguments.out / "order.txt", "w") as order:
    for index, chain in enumerate(chains):
        for name in (chain or {}).get("flops", []):
            order.write(f"{index} {name}\n")
with open(arguments.out / "plusargs.txt", "w") as plusargs:
    plusargs.write(f"+chains={arguments.chains}\n")
    for index, chain in enumerate(chains):
        if chain:
            plusargs.write(f"+length{index}={len(chain['flops'])} +invert{index}={chain['parity']}\n")

print(f"scan_chains: {arguments.netlist}, {len(scan_flops)} scan flops, {len(placed)} in chains")
for index, chain in enumerate(chains):
    if chain:
        print(f"scan_chains: chain {index} on {next(iter(chain['clocks']))}: {len(chain['flops'])} flops, "
              f"{chain['inversions']} inversions ({'inverted' if chain['parity'] else 'true'}), "
              f"{chain['buffers']} buffers")
if core_lengths:
    print(f"scan_chains: clk_core chains from {min(core_lengths)} to {max(core_lengths)} flops, "
          f"{100 * (max(core_lengths) - min(core_lengths)) / max(core_lengths):.2f}% apart")
for cell, names in sorted(left_out.items()):
    print(f"scan_chains: left out, {len(names)} {cell}: {', '.join(sorted(names)[:3])}{', ...' if len(names) > 3 else ''}")
if failures:
    print(f"scan_chains: {len(failures)} failures")
    sys.exit(1)
print("scan_chains: every chain traced" + (", equal to the stitching list" if arguments.stitched else ""))
