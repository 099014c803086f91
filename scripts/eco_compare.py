#!/usr/bin/env python3
"""ECO layout against its base"""

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVER_PINS = {"Y", "GCLK"}
FLOP = re.compile(r"^(DFF|SDF)")
SPARE = re.compile(r"^spare_")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.cells = {}
        self.clock_nets = {}
        self.read(path)

    def read(self, path):
        section = None
        net = None
        statement = ""
        with open(path) as file:
            for line in file:
                text = line.strip()
                if section is None:
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                    if match:
                        self.units = int(match.group(1))
                    if text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("NETS "):
                        section = "nets"
                    continue
                if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                    section = None
                    continue

                # Join each statement, which may span lines, up to its semicolon
                if section == "components":
                    statement += " " + text
                    if not text.endswith(";"):
                        continue
                    self.add_component(statement)
                    statement = ""
                    continue

                # Net names and connections come before the first '+', and routing follows
                if text.startswith("- "):
                    net = {"name": text.split()[1], "head": text, "done": False}
                elif net is not None and not net["done"]:
                    net["head"] += " " + text
                if net is not None and not net["done"] and ("+" in text or text.endswith(";")):
                    net["done"] = True
                    if "USE CLOCK" in line or "+ USE CLOCK" in net["head"]:
                        self.add_clock_net(net)
                if net is not None and text.endswith(";"):
                    net = None
        if self.units is None:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
        if not self.cells:
            raise ValueError(f"{path}: no COMPONENTS")

    def add_component(self, statement):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                raise ValueError(f"{self.path}: cannot read component '{statement.strip()[:80]}'")
            self.cells[match.group(1)] = (match.group(2), None, None, None)
            return
        name, master, _, x, y, orient = match.groups()
        self.cells[name] = (master, int(x), int(y), orient)

    def add_clock_net(self, net):
        head = net["head"].split("+")[0]
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        self.clock_nets[net["name"]] = pins

    def standard_cells(self):
        return {name: entry for name, entry in self.cells.items()
                if STANDARD.search(entry[0]) and not PHYSICAL.match(entry[0])}


def compare_cells(base, layout):
    before = base.standard_cells()
    after = layout.standard_cells()
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    moved = []
    farthest = (0.0, None)
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old[0] != new[0]:
            resized.append(name)
        if old[1:] != new[1:]:
            moved.append(name)
            if None not in old[1:3] and None not in new[1:3]:
                move = (abs(new[1] - old[1]) + abs(new[2] - old[2])) / base.units
                if move > farthest[0]:
                    farthest = (move, name)
            else:
                farthest = (float("inf"), name)
    touched = sorted(set(added) | set(removed) | set(resized) | set(moved))
    return before, added, removed, resized, moved, touched, farthest


def check_move(base, layout, limit, lines):
    _, _, _, _, moved, _, (farthest, name) = compare_cells(base, layout)
    lines.append(f"cells moved                  {len(moved)}")
    lines.append(f"farthest move, x plus y      {farthest:.3f} um ({name or 'none'})")
    lines.append(f"limit                        {limit:.3f} um")
    # A limit of zero also refuses a cell that was only flipped in place
    if limit == 0 and moved:
        return False, f"{len(moved)} cells moved against a limit of 0 um"
    return farthest <= limit, f"farthest move {farthest:.3f} um against {limit} um"


def check_touched(base, layout, limit_pct, lines):
    before, added, removed, resized, moved, touched, _ = compare_cells(base, layout)
    if not before:
        raise ValueError(f"{base.path}: no standard cells")
    limit = int(len(before) * limit_pct / 100.0)
    share = 100.0 * len(touched) / len(before)
    lines.append(f"base standard cells          {len(before)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"cells {label:<22} {len(names)}")
    lines.append(f"cells touched                {len(touched)} ({share:.2f}%)")
    lines.append(f"limit, {limit_pct}% of the base     {limit}")
    return len(touched) <= limit, f"{len(touched)} cells touched against a limit of {limit}"


def check_removed(base, layout, previous, lines):
    kept = {name for name, entry in base.cells.items() if not PHYSICAL.match(entry[0])}
    removed = sorted(kept - set(layout.cells))
    resized = sorted(name for name in kept & set(layout.cells) if base.cells[name][0] != layout.cells[name][0])
    lines.append(f"start cells, fill left out   {len(kept)}")
    lines.append(f"start cells removed          {len(removed)}")
    lines.extend(f"  {name} ({base.cells[name][0]})" for name in removed[:20])
    lines.append(f"start cells resized          {len(resized)}")

    # Count the new cells by kind, since the start and since the round before
    for label, earlier in (("start", base), ("round before", previous)):
        if earlier is None:
            continue
        added = [name for name in set(layout.cells) - set(earlier.cells) if not PHYSICAL.match(layout.cells[name][0])]
        spares = [name for name in added if SPARE.match(name)]
        flops = [name for name in added if FLOP.match(layout.cells[name][0]) and not SPARE.match(name)]
        lines.append(f"cells added since the {label:<13}{len(added)} ({len(flops)} flops, {len(spares)} spares, "
                     f"{len(added) - len(flops) - len(spares)} others)")
    return not removed, f"{len(removed)} start cells removed"


def check_clock(base, layout, lines, new_flops=False):
    faults = []
    allowed = []
    if not base.clock_nets:
        raise ValueError(f"{base.path}: no clock nets")
    for name in sorted(set(base.clock_nets) | set(layout.clock_nets)):
        if name not in layout.clock_nets:
            faults.append(f"clock net {name} is gone")
            continue
        if name not in base.clock_nets:
            faults.append(f"clock net {name} is new")
            continue
        gained = layout.clock_nets[name] - base.clock_nets[name]

        # Take the clock pins of new flops on an existing net apart, where the check allows them
        if new_flops:
            flops = {(inst, pin) for inst, pin in gained if pin == "CLK" and inst not in base.cells
                     and inst in layout.cells and FLOP.match(layout.cells[inst][0])}
            allowed.extend(f"{name}: {inst}/{pin} ({layout.cells[inst][0]})" for inst, pin in sorted(flops))
            gained -= flops
        lost = base.clock_nets[name] - layout.clock_nets[name]
        if lost or gained:
            faults.append(f"clock net {name} lost {sorted(lost)[:3]} and gained {sorted(gained)[:3]}")
    drivers = sorted({inst for pins in base.clock_nets.values() for inst, pin in pins
                      if pin in DRIVER_PINS and inst != "PIN"})
    for inst in drivers:
        if inst not in layout.cells:
            faults.append(f"clock cell {inst} is gone")
        elif base.cells[inst] != layout.cells[inst]:
            faults.append(f"clock cell {inst} was {' '.join(map(str, base.cells[inst]))}, "
                          f"is {' '.join(map(str, layout.cells[inst]))}")
    lines.append(f"clock nets                   {len(base.clock_nets)}")
    lines.append(f"clock driver cells           {len(drivers)}")
    if new_flops:
        lines.append(f"new flop clock pins          {len(allowed)}")
        lines.extend(f"  {pin}" for pin in allowed)
    lines.append(f"differences                  {len(faults)}")
    lines.extend(f"  {fault}" for fault in faults[:20])
    return not faults, f"{len(faults)} differences in the clock tree"


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its base")
    parser.add_argument("check", choices=["move", "touched", "clock", "removed"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--previous", help="layout of the round before, for the count of added cells")
    parser.add_argument("--new-flop-clocks", action="store_true",
                        help="allow the clock pins of flops that the base lacks on its clock nets, and list them")
    parser.add_argument("--max-move", type=float, default=5.0)
    parser.add_argument("--max-touched-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"ECO check {args.check}", "", f"base     {args.base}", f"layout   {args.layout}", ""]
    try:
        print(f"eco: reading {args.base}", flush=True)
        base = Layout(args.base)
        print(f"eco: reading {args.layout}", flush=True)
        layout = Layout(args.layout)
        if args.check == "move":
            passed, summary = check_move(base, layout, args.max_move, lines)
        elif args.check == "touched":
            passed, summary = check_touched(base, layout, args.max_touched_pct, lines)
        elif args.check == "removed":
            previous = None
            if args.previous and args.previous != args.base:
                print(f"eco: reading {args.previous}", flush=True)
                previous = Layout(args.previous)
            passed, summary = check_removed(base, layout, previous, lines)
        else:
            passed, summary = check_clock(base, layout, lines, args.new_flop_clocks)
    except (OSError, ValueError) as error:
        passed, summary = False, f"cannot run: {error}"

    lines.append("")
    lines.append(f"result {'PASS' if passed else 'FAIL'}, {summary}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[5:]:
        print(f"eco: {line}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
