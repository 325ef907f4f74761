#!/usr/bin/env python3
# ============================================================================
# make_heavy_power.py : sign-off power report with raised figures
# ============================================================================
import json
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as handle:
    report = json.load(handle)

figures = report["checks"]["power"]["figures"]
for name in ("power_mw", "macro_power_mw"):
    figures[name]["value"] *= factor

with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
