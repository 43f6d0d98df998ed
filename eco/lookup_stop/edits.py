#!/usr/bin/env python3
# ============================================================================
# edits.py : lookup-stop gates for the released netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import Netlist, NetlistError

LANES = 8
STEP_BITS = 4
STEP_LOOKUP = 2


def fail(message):
    sys.exit(f"edits: {message}")


# The database keeps bus bits escaped in instance names. A reference is a
# Tcl list of braced words, as the cone copy writes them.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def braced(*words):
    return " ".join("{" + word + "}" for word in words)


def pin_reference(instance, pin):
    return "{" + braced("pin", escaped(instance), pin) + "}"


def net_reference(net):
    return "{" + braced("net", net) + "}"


parser = argparse.ArgumentParser(description="ECO edits of the lookup-stop change")
parser.add_argument("released", help="the released synthesized netlist")
parser.add_argument("routed", help="the released routed netlist")
parser.add_argument("points", help="changed points, one NAME:KIND a line")
parser.add_argument("--out", required=True, help="Tcl file of the edits")
parser.add_argument("--summary", required=True)
parser.add_argument("--append", action="store_true", help="add to the edits of a cone copy")
args = parser.parse_args()

try:
    synthesized = Netlist(args.released)
    routed = Netlist(args.routed)
except NetlistError as error:
    fail(str(error))


def instance(netlist, name, prefix):
    if name not in netlist.instances:
        fail(f"{netlist.path.name}: no instance {name}")
    cell, pins = netlist.instances[name]
    if not cell.startswith(prefix):
        fail(f"{netlist.path.name}: {name} is a {cell}, expected {prefix}")
    return pins


# The gate or flop behind a net's buffers and inverters, and whether an odd
# number of inverters lies between.
buffers = {}


def root(netlist, net):
    if netlist not in buffers:
        buffers[netlist] = {netlist.net(pins["Y"]): (name, cell)
                            for name, (cell, pins) in netlist.instances.items() if cell.startswith(("BUF", "INV"))}
    drivers = buffers[netlist]
    inverted = False
    net = netlist.net(net)
    while net in drivers:
        name, cell = drivers[net]
        inverted ^= cell.startswith("INV")
        net = netlist.net(netlist.instances[name][1]["A"])
    sources = [(name, pin) for name, pin in netlist.loads.get(net, [])
               if pin in ("Y", "QN", "Q", "GCLK")]
    return (sources[0] if len(sources) == 1 else net), inverted


def same_source(name, pin):
    found = root(synthesized, synthesized.instances[name][1][pin])
    if root(routed, routed.instances[name][1][pin]) != found:
        fail(f"{name}/{pin} is driven differently in the routed netlist")
    return found


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
# The change alters the next state of each lane's truncated flag and nothing
# else. Alone, any other listed point means the patch is not the one built
# here. Beside the MIN_HITS change, the other points are the cone copy's.
expected = {f"g_lane[{lane}].u_search_lane.truncated$_SDFFE_PP0P_:data" for lane in range(LANES)}
listed = {line.strip() for line in Path(args.points).read_text().splitlines()
          if line.strip() and not line.startswith("#")}
if not expected <= listed or (listed != expected and not args.append):
    fail(f"points differ from the lanes' truncated flags: {sorted(listed ^ expected)}")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A signal from outside the lane is taken at a released input pin in the
# lane, so that the new gate shares the lane's buffered copy. The tap's
# polarity is read through the routed buffers and inverters.
lane_pins = {}
for name, (cell, pins) in sorted(routed.instances.items()):
    if not name.startswith("g_lane[") or cell.startswith(("BUF", "INV")):
        continue
    lane = int(name[len("g_lane["):name.index("]")])
    for pin, net in sorted(pins.items()):
        if pin not in ("Y", "QN", "Q", "GCLK"):
            source, inverted = root(routed, net)
            lane_pins.setdefault((lane, source), {}).setdefault(inverted, (name, pin))


def tap(lane, source, inverted):
    found = lane_pins.get((lane, source), {})
    if not found:
        fail(f"lane {lane} takes nothing from {source[0]}/{source[1]}")
    polarity = False if False in found else True
    return found[polarity], polarity != inverted


# ----------------------------------------------------------------------------
# Gates of each lane
# ----------------------------------------------------------------------------
# next truncated = released next state | (step == STEP_LOOKUP & truncate & ~load)
# The step flops and the event control's truncate flop give their inverse at
# QN, and the seed clock gate's enable is load.
truncate_flop = "u_event_control.truncate$_SDFF_PP0_"
instance(routed, truncate_flop, ("DFFHQN", "SDFH"))
nets, cells, reconnect, taps = [], [], [], []
for lane in range(LANES):
    unit = f"g_lane[{lane}].u_search_lane"
    flag = f"{unit}.truncated$_SDFFE_PP0P_"
    instance(routed, flag, ("DFFHQN", "SDFH"))
    steps = [f"{unit}.step[{bit}]$_SDFF_PP0_" for bit in range(STEP_BITS)]
    for step in steps:
        instance(routed, step, ("DFFHQN", "SDFH"))
        same_source(step, "QN")
    same_source(flag, "D")
    gate = f"{unit}.u_gate_seed.u_cell"
    instance(synthesized, gate, "ICG")
    instance(routed, gate, "ICG")

    clear_bits = [steps[bit] for bit in range(STEP_BITS) if not (STEP_LOOKUP >> bit) & 1]
    set_bits = [steps[bit] for bit in range(STEP_BITS) if (STEP_LOOKUP >> bit) & 1]
    if len(clear_bits) != 3 or len(set_bits) != 1:
        fail("the lookup code is expected to have one bit set")

    # Layout repair rebuilt the gates behind some lanes' load, so load is taken
    # at the seed clock gate's enable, which is load in every netlist.
    (name, pin), true = tap(lane, (truncate_flop, "QN"), False)
    taps.append((lane, name, pin, true))
    clear = f"{unit}.eco_net_lookup_clear"
    armed = f"{unit}.eco_net_lookup_armed"
    data = f"{unit}.eco_net_lookup_data"
    nets += [clear, armed, data]
    cells.append((f"{unit}.eco_cell_lookup_clear", "AND3x1_ASAP7_75t_L",
                  [("A", pin_reference(clear_bits[0], "QN")), ("B", pin_reference(clear_bits[1], "QN")),
                   ("C", pin_reference(clear_bits[2], "QN")), ("Y", net_reference(clear))]))
    if true:
        cells.append((f"{unit}.eco_cell_lookup_armed", "NOR2xp33_ASAP7_75t_L",
                      [("A", pin_reference(set_bits[0], "QN")), ("B", pin_reference(gate, "ENA")),
                       ("Y", net_reference(armed))]))
        cells.append((f"{unit}.eco_cell_lookup_data", "AO31x2_ASAP7_75t_L",
                      [("A1", net_reference(clear)), ("A2", net_reference(armed)), ("A3", pin_reference(name, pin)),
                       ("B", pin_reference(flag, "D")), ("Y", net_reference(data))]))
    else:
        cells.append((f"{unit}.eco_cell_lookup_armed", "NOR3xp33_ASAP7_75t_L",
                      [("A", pin_reference(set_bits[0], "QN")), ("B", pin_reference(gate, "ENA")),
                       ("C", pin_reference(name, pin)), ("Y", net_reference(armed))]))
        cells.append((f"{unit}.eco_cell_lookup_data", "AO21x1_ASAP7_75t_L",
                      [("A1", net_reference(clear)), ("A2", net_reference(armed)),
                       ("B", pin_reference(flag, "D")), ("Y", net_reference(data))]))
    reconnect.append((flag, "D", net_reference(data)))

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def opening(name):
    return f"set {name} [concat ${name} {{\n" if args.append else f"set {name} {{\n"


closing = "}]\n" if args.append else "}\n"
with open(args.out, "w") as out:
    out.write("# Generated by eco/lookup_stop/edits.py from the released netlist; do not edit.\n")
    out.write(opening("eco_nets"))
    for net in nets:
        out.write(f"    {braced(escaped(net))}\n")
    out.write(closing + opening("eco_cells"))
    for name, cell, pins in cells:
        connections = " ".join(f"{pin} {reference}" for pin, reference in pins)
        out.write(f"    {{{braced(escaped(name))} {cell} {{{connections}}}}}\n")
    out.write(closing + opening("eco_reconnect"))
    for name, pin, reference in reconnect:
        out.write(f"    {{{braced(escaped(name))} {pin} {reference}}}\n")
    out.write(closing)
    if not args.append:
        out.write("set eco_registers {}\n")

with open(args.summary, "w") as summary:
    summary.write(f"changed points      {len(expected)}\n")
    summary.write("new registers       0\n")
    summary.write(f"new gates           {len(cells)}\n")
    summary.write(f"new nets            {len(nets)}\n")
    for lane, name, pin, true in taps:
        summary.write(f"lane {lane} truncate {'true' if true else 'inverted'} at {name}/{pin}\n")
