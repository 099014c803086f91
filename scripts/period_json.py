#!/usr/bin/env python3
"""Write a level's design description for the 1.41 GHz revision from the base one.

The revision differs only in the period of core_clk, which the bench, the gate-level runs and
the power workload then run at. Usage: period_json.py BASE.json OUT.json PERIOD_NS
"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: period_json.py BASE.json OUT.json PERIOD_NS")
base, out, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(base) as file:
    design = json.load(file)
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"period_json: expected one core_clk in {base}, found {len(clocks)}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"period_json: wrote {out}, core_clk {period} ns")
