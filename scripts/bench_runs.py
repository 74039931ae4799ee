#!/usr/bin/env python3
# ==================================================================
# bench_runs.py
# Core period and arguments of each bench run
# ==================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: bench_runs.py DESIGN_FILE")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
runs = design.get("bench", {}).get("plusargs", [])
if len(periods) != 1 or not runs:
    sys.exit(f"bench_runs: {sys.argv[1]} gives no core_clk period or no bench run")

for arguments in runs:
    print(f"{periods[0]} {arguments}")
