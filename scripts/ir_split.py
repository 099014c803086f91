#!/usr/bin/env python3
"""IR drop of the levels added per rail."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


SUMMARY_TITLE = "Static IR drop of the levels added per rail"
summary_path = None


def fail(message):
    """Write the summary of a check that cannot run, and stop."""
    if summary_path:
        summary_path.parent.mkdir(parents=True, exist_ok=True)
        summary_path.write_text(f"{SUMMARY_TITLE}\n\nresult FAIL, {message}\n")
    print(f"ir: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def level_drops(name, report_path, layout):
    """Drop in percent of the supply for each rail of one level, from its sign-off report."""
    if not Path(report_path).is_file():
        fail(f"{name}: no sign-off report at {report_path}")
    report = json.loads(Path(report_path).read_text())
    print(f"ir: {name}: reading {report_path} (verdict {report.get('verdict', 'unknown')})")

    # Refuse a report of another layout
    if layout:
        recorded = report.get("inputs", {}).get(layout)
        if recorded is None:
            fail(f"{name}: the report does not name {layout} among its inputs")
        if not Path(layout).is_file():
            fail(f"{name}: {layout} is missing")
        if sha256(layout) != recorded:
            fail(f"{name}: the report was made on another version of {layout}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{name}: the report has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{name}: the ir check did not run ({check.get('status')})")

    # Read each rail's figure from items such as drop/VDD, "0.83 % (at most 1), ..."
    drops = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not rail:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            fail(f"{name}: no drop in the item {item['name']}: {item.get('text')}")
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        fail(f"{name}: the ir check gives no drop for any rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the levels' static IR drop on each rail.")
    parser.add_argument("--limit", type=float, required=True, help="limit of the sum, percent of the supply")
    parser.add_argument("--report", required=True, help="summary file to write")
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME REPORT", "LAYOUT"),
                        help="a level's name, its sign-off report.json and optionally the DEF it must be of")
    arguments = parser.parse_args()
    global summary_path
    summary_path = Path(arguments.report)

    # Read every level's drops
    levels = {}
    for entry in arguments.level:
        if len(entry) not in (2, 3):
            parser.error("--level takes NAME REPORT [LAYOUT]")
        name, report_path = entry[:2]
        layout = entry[2] if len(entry) == 3 else None
        levels[name] = level_drops(name, report_path, layout)

    # Add them per rail
    rails = sorted(set().union(*(drops.keys() for drops in levels.values())))
    lines = [f"{'rail':<8}" + "".join(f"{name:>12}" for name in levels) + f"{'sum':>10}{'limit':>8}  result"]
    failed = 0
    for rail in rails:
        missing = [name for name, drops in levels.items() if rail not in drops]
        if missing:
            lines.append(f"{rail:<8} FAIL no figure from {', '.join(missing)}")
            failed += 1
            continue
        total = sum(drops[rail] for drops in levels.values())
        passed = total <= arguments.limit
        failed += not passed
        lines.append(f"{rail:<8}" + "".join(f"{drops[rail]:>11.3f}%" for drops in levels.values())
                     + f"{total:>9.3f}%{arguments.limit:>7.1f}%  {'PASS' if passed else 'FAIL'}")

    # Write the summary
    summary_path.parent.mkdir(parents=True, exist_ok=True)
    summary_path.write_text(f"{SUMMARY_TITLE}\n\n" + "\n".join(lines)
                       + f"\n\n{len(rails) - failed} passed, {failed} failed\n")
    for line in lines:
        print(f"ir: {line}")
    print(f"ir: {len(rails) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
