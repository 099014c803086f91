#!/usr/bin/env python3
# Netlist copy with one gate changed

import argparse
import re
import sys

SWAPS = [
    (r"^AND(\d)", r"OR\1"),
    (r"^OR(\d)", r"AND\1"),
    (r"^NAND(\d)", r"NOR\1"),
    (r"^NOR(\d)", r"NAND\1"),
    (r"^BUFx(\d+)f?_", r"INVx\1_"),
    (r"^INVx(\d+)_", r"BUFx\1_"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    which = parser.add_mutually_exclusive_group(required=True)
    which.add_argument("--port", help="output whose driving gate is changed")
    which.add_argument("--instance", help="name of the gate that is changed")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the gate that drives the port, or the named gate
    if args.port:
        instance = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*\.Y\(\s*"
                              + re.escape(args.port) + r"\s*\)[^;]*;)", re.M)
        subject = f"driving {args.port}"
    else:
        instance = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+" + re.escape(args.instance) + r"\s*\()", re.M)
        subject = args.instance
    match = instance.search(text)
    if not match:
        sys.exit(f"break_gate: no gate {subject} in {args.netlist}")

    # Give it the opposite function with the same pins
    cell = match.group(2)
    for pattern, replacement in SWAPS:
        changed = re.sub(pattern, replacement, cell)
        if changed != cell:
            break
    else:
        sys.exit(f"break_gate: no opposite gate for {cell}")

    with open(args.output, "w") as target:
        target.write(text[:match.start(2)] + changed + text[match.end(2):])
    print(f"break_gate: {args.output}: {cell} {subject} changed to {changed}")


if __name__ == "__main__":
    main()
