#!/usr/bin/env python3
"""Spare-cell islands of a layout"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TITLE = "Spare-cell islands"


def read_lefs(paths):
    """Width and height in um of every macro and site of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return sizes


def read_def(path):
    """Units, rows and placed components of a DEF; the nets and wires after them are not read."""
    units = None
    rows = []
    components = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            else:
                match = re.match(r"\s*- (\S+) (\S+)", statement)
                if match:
                    components[match.group(1)] = (match.group(2), None, None, None)
            statement = ""
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not rows:
        raise ValueError(f"{path}: no ROW")
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS")
    return units, rows, components


class Reach:
    """Stretches of row edges that the islands reach, where an island reaches a point only with
    every one of its cells."""

    def __init__(self, islands):
        order = sorted(islands)
        cells = [cell for island in order for cell in islands[island]]
        self.x = numpy.array([x for x, y in cells])
        self.y = numpy.array([y for x, y in cells])
        counts = [len(islands[island]) for island in order]
        self.starts = numpy.cumsum([0] + counts[:-1])

    def gaps(self, x1, x2, y, reach):
        """Stretches of the row edge from x1 to x2 at height y that no island reaches, in um."""
        if not len(self.starts):
            return [(x1, x2)]
        half = reach - numpy.abs(y - self.y)
        low = numpy.maximum.reduceat(self.x - half, self.starts)
        high = numpy.minimum.reduceat(self.x + half, self.starts)
        keep = (low <= high) & (high >= x1) & (low <= x2)
        gaps = []
        edge = x1
        for start, end in sorted(zip(low[keep], high[keep])):
            if start > edge + 1e-6:
                gaps.append((edge, min(start, x2)))
            edge = max(edge, end)
            if edge >= x2:
                break
        if edge < x2 - 1e-6:
            gaps.append((edge, x2))
        return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--mix", required=True,
                        help="cells of one island, as MASTER:COUNT separated by spaces")
    parser.add_argument("--islands", type=int, required=True, help="number of islands")
    parser.add_argument("--reach", type=float, required=True,
                        help="reach of an island in um, x plus y, to each of its cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [TITLE, "", f"layout   {args.def_file}"]
    failures = []

    def finish():
        if failures:
            lines.append(f"result FAIL, {'; '.join(failures)}")
        else:
            lines.append(f"result PASS, {args.islands} islands of the mix, every row within {args.reach:g} um")
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"spares: {lines[-1]}")
        print(f"spares: report in {args.report}")
        sys.exit(1 if failures else 0)

    # Read the layout and the cells' sizes
    mix = Counter()
    for item in args.mix.split():
        master, _, count = item.partition(":")
        mix[master] = int(count or 1)
    print(f"spares: reading {args.def_file}")
    try:
        units, rows, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read the layout: {error}")
        finish()
    sizes = read_lefs(args.lef)
    missing = sorted(set(mix) - set(sizes))
    if missing:
        failures.append(f"no LEF size for {' '.join(missing)}")
        finish()

    # Group the spares by island, each cell by its centre
    islands = {}
    members = {}
    standard = 0
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if not match:
            if master in sizes and not PHYSICAL.match(master):
                standard += 1
            continue
        island = match.group(1)
        members.setdefault(island, Counter())[master] += 1
        if x is None or master not in sizes:
            failures.append(f"{name} is not placed or has no LEF size")
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        islands.setdefault(island, []).append((x / units + width / 2, y / units + height / 2))
    spare_cells = sum(sum(counts.values()) for counts in members.values())
    lines.append(f"islands  {len(members)}, expected {args.islands}")
    share = f", {100.0 * spare_cells / standard:.2f}% of {standard} other standard cells" if standard else ""
    lines.append(f"cells    {spare_cells}{share}")
    lines.append(f"mix      {' '.join(f'{master}:{count}' for master, count in sorted(mix.items()))}")
    print(f"spares: {len(members)} islands, {spare_cells} spare cells")

    # Check the count and mix
    if len(members) != args.islands:
        failures.append(f"{len(members)} islands, expected {args.islands}")
    for island, counts in sorted(members.items()):
        if counts != mix:
            extra = counts - mix
            short = mix - counts
            failures.append(f"island {island} has another mix (short {dict(short)}, extra {dict(extra)})")

    # List the islands
    lines.append("")
    lines.append("island   x um      y um      cells")
    for island, cells in sorted(islands.items()):
        cx = sum(x for x, y in cells) / len(cells)
        cy = sum(y for x, y in cells) / len(cells)
        lines.append(f"{island:8s} {cx:8.2f}  {cy:8.2f}  {len(cells)}")
    lines.append("")

    # Check the reach along every row edge
    # An island reaches one stretch of a row edge, so each edge is checked exactly. Inside a row
    # the distance to a cell is largest at one of its two edges.
    complete = {island: cells for island, cells in islands.items() if members[island] == mix}
    print(f"spares: checking the reach of {len(complete)} complete islands over {len(rows)} rows")
    edges = set()
    for site, x, y, count, step in rows:
        if site not in sizes:
            failures.append(f"no LEF size for the site {site}")
            finish()
        edges.add((x / units, (x + count * step) / units, y / units))
        edges.add((x / units, (x + count * step) / units, y / units + sizes[site][1]))
    edges = sorted(edges, key=lambda edge: (edge[2], edge[0]))
    reach = Reach(complete)

    def out_of_reach(distance):
        return [(y, low, high) for x1, x2, y in edges for low, high in reach.gaps(x1, x2, y, distance)]

    gaps = out_of_reach(args.reach)
    if gaps:
        lines.append(f"{len(gaps)} stretches of row edges out of reach, the first ten:")
        for y, low, high in gaps[:10]:
            lines.append(f"  y {y:.2f} um, x {low:.2f} to {high:.2f} um")
        failures.append(f"{len(gaps)} stretches of rows out of reach of every island")
    else:
        # Find the shortest reach that covers every row
        low, high = 0.0, args.reach
        while high - low > 0.01:
            middle = (low + high) / 2
            low, high = (low, middle) if not out_of_reach(middle) else (middle, high)
        lines.append(f"farthest row point from an island {high:.2f} um")
        print(f"spares: every row within {high:.2f} um of an island")
    finish()


if __name__ == "__main__":
    main()
