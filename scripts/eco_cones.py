#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed points, as ECO edits
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_pin_directions

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    return "{" + text + "}"


# DEF and the database keep the netlist's bus bits escaped.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# A new gate or net keeps its unit's path and its local number.
def new_name(name, kind):
    unit, dot, local = name.rpartition(".")
    number = local.strip("_")
    return f"{unit}{dot}eco_{kind}{number}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the resynthesized netlist")
parser.add_argument("released", help="the released synthesized netlist")
parser.add_argument("points", help="changed points, one NAME:KIND a line")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True, help="Tcl file of the edits")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

try:
    directions = read_pin_directions(args.lef)
    netlist = Netlist(args.netlist)
    released = Netlist(args.released)
except (NetlistError, OSError) as error:
    fail(error)


def is_register(name):
    return SEQUENTIAL.match(netlist.instances[name][0]) and not CLOCK_GATE.match(netlist.instances[name][0])


new_registers = sorted(name for name in netlist.instances
                       if is_register(name) and not name.startswith("g_bank") and name not in released.instances)
for name in released.instances:
    cell = released.instances[name][0]
    if SEQUENTIAL.match(cell) and name not in netlist.instances:
        fail(f"register or macro {name} of the release is gone from the new netlist")

# ----------------------------------------------------------------------------
# Changed points
# ----------------------------------------------------------------------------
# Every point names a register's data or clock, or a clock gate's enable. A
# new register's clock is taken from its old neighbours, not copied.
endpoints = []
for line in Path(args.points).read_text().splitlines():
    line = line.strip()
    if not line:
        continue
    name, _, kind = line.rpartition(":")
    if name not in netlist.instances:
        fail(f"point {line} names no instance of the new netlist")
    cell = netlist.instances[name][0]
    if CLOCK_GATE.match(cell):
        endpoints.append((name, "ENA"))
    elif is_register(name) and kind == "data":
        endpoints.append((name, "D"))
    elif is_register(name) and kind == "clock" and name in new_registers:
        continue
    else:
        fail(f"point {line} is of a kind that this script does not handle")
endpoints = sorted(set(endpoints))
for name in new_registers:
    if (name, "D") not in endpoints:
        fail(f"new register {name} is not among the changed points")

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A cone ends at registers, clock gates, macros and ports. Gates and ties
# inside it are copied under new names, and its inner nets get new names.
cells = {}
nets = {}
boundary = {}


def source(net):
    net = netlist.net(net)
    if net in nets:
        return ("net", nets[net])
    if net in boundary:
        return boundary[net]
    driver = netlist.driver(net, directions)
    if driver is None:
        fail(f"net {net} has no driver")
    instance, pin = driver
    if instance == "port":
        reference = ("port", pin)
    else:
        cell, pins = netlist.instances[instance]
        if instance in new_registers:
            reference = ("net", nets.setdefault(net, new_name(net, "net")))
            return reference
        if SEQUENTIAL.match(cell):
            reference = ("pin", db_name(instance), pin)
        else:
            nets[net] = new_name(net, "net")
            copy = new_name(instance, "cell")
            cells[copy] = [cell, {}]
            for input_pin, input_net in pins.items():
                if directions[cell].get(input_pin) == "INPUT":
                    cells[copy][1][input_pin] = source(input_net)
            cells[copy][1][pin] = ("net", nets[net])
            return ("net", nets[net])
    boundary[net] = reference
    return reference


sys.setrecursionlimit(100000)
reconnect = []
for name, pin in endpoints:
    cell, pins = netlist.instances[name]
    if pin not in pins:
        fail(f"{name} has no pin {pin} in the new netlist")
    reference = source(pins[pin])
    if name in new_registers:
        continue
    reconnect.append((db_name(name), pin, reference))

# New registers: data from the cone, output to a new net, clock beside the
# old registers that share their clock net in the new netlist.
register_edits = []
for name in new_registers:
    cell, pins = netlist.instances[name]
    output = netlist.net(pins["QN"])
    if output not in nets:
        nets[output] = new_name(output, "net")
    clock = netlist.net(pins["CLK"])
    siblings = sorted(db_name(other) for other, _ in netlist.loads.get(clock, [])
                      if other not in new_registers and is_register(other))
    if not siblings:
        fail(f"new register {name} shares its clock with no released register")
    register_edits.append((db_name(name), cell, source(pins["D"]), nets[output], siblings))

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------


def reference_text(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


with open(args.out, "w") as out:
    out.write("# Generated by scripts/eco_cones.py from the resynthesized netlist; do not edit.\n")
    out.write("set eco_nets {\n")
    for net in sorted(set(nets.values())):
        out.write(f"    {tcl_word(db_name(net))}\n")
    out.write("}\nset eco_cells {\n")
    for name in sorted(cells):
        cell, pins = cells[name]
        connections = " ".join(f"{pin} {reference_text(pins[pin])}" for pin in sorted(pins))
        out.write(f"    {{{tcl_word(db_name(name))} {cell} {{{connections}}}}}\n")
    out.write("}\nset eco_registers {\n")
    for name, cell, data, output, siblings in register_edits:
        out.write(f"    {{{tcl_word(name)} {cell} {reference_text(data)} {tcl_word(db_name(output))} "
                  f"{{{' '.join(tcl_word(s) for s in siblings)}}}}}\n")
    out.write("}\nset eco_reconnect {\n")
    for name, pin, reference in reconnect:
        out.write(f"    {{{tcl_word(name)} {pin} {reference_text(reference)}}}\n")
    out.write("}\n")

with open(args.summary, "w") as summary:
    summary.write(f"changed points      {len(endpoints)}\n")
    summary.write(f"new registers       {len(new_registers)}\n")
    summary.write(f"copied gates        {len(cells)}\n")
    summary.write(f"new nets            {len(set(nets.values()))}\n")
    summary.write(f"cone inputs         {len(boundary)}\n")
    for name, pin in endpoints:
        summary.write(f"point {name} {pin}\n")
print(open(args.summary).read(), end="")
