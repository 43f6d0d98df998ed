# =============================================================================
# netlist.py : flat gate-level netlist and cell pin directions
# =============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")


class NetlistError(Exception):
    pass


def read_pin_directions(lef_files):
    """Pin directions by cell from LEF, as {cell: {pin: direction}}."""
    directions = {}
    for lef in lef_files:
        cell = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions.setdefault(cell, {})
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
                pin = None
    if not directions:
        raise NetlistError("no cells found in the LEF files")
    return directions


class Netlist:
    """One flat module: instances, their pin nets, ports and assign aliases."""

    def __init__(self, path):
        self.path = Path(path)
        self.instances = {}      # name -> (cell, {pin: net})
        self.ports = {}          # bit name -> direction
        self.loads = {}          # net -> [(instance, pin)]
        self.alias = {}
        self.input_nets = None
        self._parse(self.path.read_text())
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((name, pin))

    # Nets joined by assign statements share one representative name.
    def net(self, name):
        root = name
        while root in self.alias:
            root = self.alias[root]
        while name != root:
            self.alias[name], name = root, self.alias[name]
        return root

    def _join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, expected one flat module")
        position = tokens.index(";", modules[0]) + 1
        self.module = tokens[modules[0] + 1]
        while position < len(tokens) and tokens[position] != "endmodule":
            end = tokens.index(";", position)
            self._statement(tokens[position:end])
            position = end + 1
        if position >= len(tokens):
            raise NetlistError(f"{self.path}: no endmodule")
        if not self.instances:
            raise NetlistError(f"{self.path}: no instances")

    def _statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout"):
            names = words[1:]
            bits = None
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(low, high), max(low, high) + 1)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bits is None:
                    self.ports[name] = head
                else:
                    for bit in bits:
                        self.ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            pass
        elif head == "assign":
            equals = words.index("=")
            self._join(self._signal(words[1:equals]), self._signal(words[equals + 1:]))
        else:
            self._instance(words)

    def _signal(self, words):
        name = words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{name}[{words[2]}]"
        if len(words) != 1:
            raise NetlistError(f"{self.path}: cannot read signal {' '.join(words)}")
        return name

    def _instance(self, words):
        cell, name = words[0], words[1].lstrip("\\")
        if words[2] == "#":
            raise NetlistError(f"{self.path}: parameters on instance {name}")
        if words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"{self.path}: cannot read statement at {cell} {name}")
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{self.path}: named connections expected on {name}")
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            value = body[position + 3:end]
            position = end + 1
            if not value:
                continue
            if value[0] == "{":
                bits = [part for part in self._split(value[1:-1])]
                for index, bit in enumerate(bits):
                    if not re.match(r"\d+'", bit[0]):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self._signal(bit)
            elif not re.match(r"\d+'", value[0]):
                pins[pin] = self._signal(value)
        self.instances[name] = (cell, pins)

    @staticmethod
    def _split(words):
        part = []
        for word in words:
            if word == ",":
                yield part
                part = []
            else:
                part.append(word)
        if part:
            yield part

    # Driver of a net: ("port", name) or (instance, pin); None if undriven.
    def driver(self, net, directions):
        net = self.net(net)
        if self.input_nets is None:
            self.input_nets = {}
            for name, direction in self.ports.items():
                if direction == "input":
                    self.input_nets.setdefault(self.net(name), []).append(name)
        drivers = [("port", name) for name in self.input_nets.get(net, [])]
        for instance, pin in self.loads.get(net, []):
            cell = self.instances[instance][0]
            if cell not in directions:
                raise NetlistError(f"cell {cell} of {instance} has no LEF view")
            direction = directions[cell].get(pin)
            if direction is None:
                raise NetlistError(f"cell {cell} has no pin {pin}")
            if direction == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None
