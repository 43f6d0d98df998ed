#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : file list and run list of the testbench
# ============================================================================

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("files", "runs"):
    sys.exit("usage: bench_runs.py files|runs [DESIGN_JSON]")
design = json.loads((root / (sys.argv[2] if len(sys.argv) == 3 else "design.json")).read_text())
bench = design["bench"]

if sys.argv[1] == "files":
    models = sorted(str(path.relative_to(root)) for path in (root / "tb" / "models").glob("*.sv"))
    for name in design["files"] + models + bench["files"]:
        print(name)
else:
    for plusargs in bench["plusargs"]:
        print(plusargs)
