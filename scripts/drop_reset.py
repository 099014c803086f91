#!/usr/bin/env python3
# Copy of an RTL module with one reset taken out

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--register", required=True)
    parser.add_argument("--reset", default="rst_n")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    # Find the register's assignment inside a reset branch and leave it out
    reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*" + re.escape(args.reset) + r"\s*\)")
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    in_reset = False
    dropped = None
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            dropped = number
            break
    if dropped is None:
        sys.exit(f"drop_reset: no reset of {args.register} by {args.reset} in {args.source}")

    print(f"drop_reset: {args.source}:{dropped + 1}: {lines[dropped].strip()} left out")
    del lines[dropped]
    with open(args.output, "w") as target:
        target.writelines(lines)


if __name__ == "__main__":
    main()
