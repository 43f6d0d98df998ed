#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : file list and run list of the testbench
# ============================================================================

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
bench = design["bench"]

if sys.argv[1:] == ["files"]:
    models = sorted(str(path.relative_to(root)) for path in (root / "tb" / "models").glob("*.sv"))
    for name in design["files"] + models + bench["files"]:
        print(name)
elif sys.argv[1:] == ["runs"]:
    for plusargs in bench["plusargs"]:
        print(plusargs)
else:
    sys.exit("usage: bench_runs.py files|runs")
