#!/usr/bin/env python3
# ============================================================================
# eco_stand_ins.py : stand-ins for new registers in the released netlist
# ============================================================================

import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^  (\S+) \\(\S+\$_\S+)\s+\(", re.M)

if len(sys.argv) != 4:
    sys.exit("usage: eco_stand_ins.py RELEASED.v NEW.v OUT.v")
released = Path(sys.argv[1]).read_text()
new = Path(sys.argv[2]).read_text()

# A register that only the new netlist has gets a stand-in of its cell and
# name with its data held low, so that the comparison pairs every register by
# name and lists the new ones among the points that differ.
names = {match.group(2) for match in REGISTER.finditer(released)}
stand_ins = []
for match in REGISTER.finditer(new):
    cell, name = match.groups()
    if name not in names:
        stand_ins.append(f"  {cell} \\{name}  (\n    .CLK(clk_core),\n    .D(1'b0)\n  );\n")
end = released.rstrip().rfind("endmodule")
if end < 0:
    sys.exit("eco_stand_ins.py: no endmodule in the released netlist")
Path(sys.argv[3]).write_text(released[:end] + "".join(stand_ins) + released[end:])
print(f"eco_stand_ins.py: {len(stand_ins)} new registers")
