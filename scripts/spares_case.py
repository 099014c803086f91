#!/usr/bin/env python3
"""Spare-cell case from a layout"""

import argparse
import re

HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ")


def main():
    parser = argparse.ArgumentParser(
        description="Write the rows and spare islands of a DEF, with one island left out")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--leave-out", required=True, metavar="ISLAND", help="island name, such as s16")
    args = parser.parse_args()

    header = []
    spares = []
    left_out = 0
    inside = False
    statement = ""
    with open(args.def_file) as stream:
        for line in stream:
            if not inside:
                if HEADER.match(line):
                    header.append(line)
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (spare_([A-Za-z0-9]+)_\w+) ", statement)
            if match:
                if match.group(2) == args.leave_out:
                    left_out += 1
                else:
                    spares.append(statement)
            statement = ""

    if not left_out:
        raise SystemExit(f"spares_case: no island {args.leave_out} in {args.def_file}")
    with open(args.output, "w") as target:
        target.write(f"# Rows and spare islands of {args.def_file.split('/')[-1]}, island {args.leave_out} left out\n")
        target.writelines(header)
        target.write(f"COMPONENTS {len(spares)} ;\n")
        target.writelines(spares)
        target.write("END COMPONENTS\nEND DESIGN\n")
    print(f"spares_case: {args.output}: {len(header)} header lines and rows, {len(spares)} spare cells, "
          f"{left_out} of island {args.leave_out} left out")


if __name__ == "__main__":
    main()
