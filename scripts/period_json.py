#!/usr/bin/env python3
"""Design description of a revision at another core_clk period.

Writes a copy of a level's design description in which core_clk runs at the given period, which
the bench, the gate-level runs and the power workload then run at, and in which each flow SDC
named by --sdc BASE=REVISION is replaced by the revision's own file.

Usage: period_json.py BASE.json OUT.json PERIOD_NS [--sdc BASE.sdc=REVISION.sdc ...]
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Design description of a revision at another core_clk period")
parser.add_argument("base", help="design description of the base revision")
parser.add_argument("out", help="design description to write")
parser.add_argument("period", type=float, help="core_clk period in ns")
parser.add_argument("--sdc", action="append", default=[], metavar="BASE=REVISION",
                    help="replace the flow SDC BASE by REVISION")
args = parser.parse_args()

with open(args.base) as file:
    design = json.load(file)

# Set the period
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"period_json: expected one core_clk in {args.base}, found {len(clocks)}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

# Replace the flow SDC files
# A mapping that names no file of the base, or a file that does not exist, stops the run, so
# that a description never names the base revision's constraints by mistake.
sdc_list = design.get("flow", {}).get("sdc", [])
for mapping in args.sdc:
    base_sdc, separator, revision_sdc = mapping.partition("=")
    if not separator or not base_sdc or not revision_sdc:
        sys.exit(f"period_json: --sdc {mapping} is not BASE=REVISION")
    if base_sdc not in sdc_list:
        sys.exit(f"period_json: {args.base} lists no flow SDC {base_sdc}")
    if not os.path.isfile(revision_sdc):
        sys.exit(f"period_json: {revision_sdc} does not exist")
    sdc_list[:] = [revision_sdc if name == base_sdc else name for name in sdc_list]

# Say where the copy comes from, ahead of every other key
design = {"generated": f"Written by scripts/period_json.py from {args.base}. Edit the base "
                       "description and run make again instead of this copy.",
          **{key: value for key, value in design.items() if key != "generated"}}

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"period_json: wrote {args.out}, core_clk {args.period} ns, flow SDC {', '.join(sdc_list)}")
