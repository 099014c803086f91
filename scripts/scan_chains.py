#!/usr/bin/env python3
"""Scan chains of an ECO round"""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^flow: scan chain (\d+)(?: on \S+)? has (\d+) flops\b")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^\\?spare_")


class CannotRun(Exception):
    pass


def chain_lines(path):
    if not Path(path).is_file():
        raise CannotRun(f"no log {path}")
    chains = {}
    with open(path, errors="replace") as log:
        for line in log:
            match = CHAIN.match(line)
            if match:
                chains[int(match.group(1))] = int(match.group(2))
    return chains


def netlist_flops(path, top):
    """Flops of the top module, by instance name."""
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    flops = {}
    inside = False
    found = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                found = found or inside
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = INSTANCE.match(line)
            if match and FLOP.match(match.group(1)):
                flops[match.group(2)] = match.group(1)
    if not found:
        raise CannotRun(f"no module {top} in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of the last ECO round, from the flow's "
                                     "scan report and the rounds' logs, with the spare flops listed")
    parser.add_argument("report", help="the flow's scan stage log")
    parser.add_argument("--round-log", action="append", default=[], help="a round's log, in round order")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Scan chains of {args.netlist}", ""]
    verdict = "FAIL"
    try:
        print(f"scan: chains of the flow's report {args.report}", flush=True)
        chains = chain_lines(args.report)
        if not chains:
            raise CannotRun(f"no chain lines in {args.report}")
        sources = {chain: f"the flow's report, {length}" for chain, length in chains.items()}

        # Take the last length that each round logged for a chain it changed
        for log in args.round_log:
            changed = chain_lines(log)
            print(f"scan: {len(changed)} chains changed in {log}", flush=True)
            for chain, length in sorted(changed.items()):
                if chain not in chains:
                    raise CannotRun(f"{log} names chain {chain}, which the flow's report lacks")
                chains[chain] = length
                sources[chain] = f"{Path(log).name}, {length}"

        print(f"scan: flops of {args.top} in {args.netlist}", flush=True)
        flops = netlist_flops(args.netlist, args.top)
        spares = sorted(name for name, master in flops.items() if SPARE.match(name) and SCAN_FLOP.match(master))

        lines.extend(f"flow: scan chain {chain} has {length} flops" for chain, length in sorted(chains.items()))
        lines.append("")
        lines.extend(f"chain {chain:<3} from {sources[chain]}" for chain in sorted(chains))
        lines.extend(f"spare {name} ({flops[name]}), off the chains" for name in spares)

        # Every flop but the spares must be on a chain
        on_chains = sum(chains.values())
        chained = len(flops) - len(spares)
        lines.append("")
        lines.append(f"flops {len(flops)}, spares {len(spares)}, chain lengths add up to {on_chains}")
        if chained == on_chains:
            verdict = "PASS"
            summary = f"{chained} flops, every one but the spares on a chain"
        else:
            summary = f"{chained} flops besides the spares, against {on_chains} on the chains"
    except (OSError, CannotRun) as error:
        summary = f"cannot run: {error}"

    lines.append(f"result {verdict}, {summary}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        if line and not line.startswith("flow: "):
            print(f"scan: {line}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
