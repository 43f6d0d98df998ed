#!/usr/bin/env python3
# =============================================================================
# cell_models.py : ASAP7 cell models for every threshold flavour
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output", type=Path)
parser.add_argument("--flavours", default="L,SL,R")
parser.add_argument("--flop-delay-ns", default="0.01")
arguments = parser.parse_args()

# Model files
# The platform ships RVT models only, and the flavours differ in name alone.
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("cell_models: FLOW_HOME is not set")
model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) < 5:
    sys.exit(f"cell_models: expected five model files in {model_dir}, found {len(sources)}")
text = "\n".join(source.read_text() for source in sources)

# Flop outputs
# Every flop drives its output a step after the clock edge. A flop behind
# clock buffers or a clock gate otherwise samples data that another flop of
# the same edge has already changed, because the cells have no delay.
flop_module = re.compile(r"^module ((?:DFF|SDF)\w+_ASAP7_75t_R)\b.*?^endmodule", re.M | re.S)
flop_output = re.compile(r"^(\s*)buf \((QN?), ", re.M)
undelayed = []


def delay_output(match):
    body, count = flop_output.subn(rf"\1buf #({arguments.flop_delay_ns}) (\2, ", match.group(0))
    if count != 1:
        undelayed.append(match.group(1))
    return body


text, flops = flop_module.subn(delay_output, text)
if flops == 0 or undelayed:
    sys.exit(f"cell_models: {flops} flops, output not found in {' '.join(undelayed) or 'any'}")

# One file a flavour
arguments.output.mkdir(parents=True, exist_ok=True)
for flavour in arguments.flavours.split(","):
    renamed = re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
    target = arguments.output / f"asap7_cells_{flavour}.v"
    target.write_text(renamed)
    modules = len(re.findall(r"^module ", renamed, re.M))
    print(f"cell_models: {target} ({modules} cells)")
