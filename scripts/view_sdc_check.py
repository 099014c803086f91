#!/usr/bin/env python3
"""Hand-off constraints read in a fresh timer.

Times one level's hand-off view (netlist, SPEF, resolved SDC) in OpenSTA at each mode and
corner, one session each, and compares the worst setup and hold slack with the figures of the
sign-off run of the same layout.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Liberty of the kit's cells, as sign-off reads them: group, date, suffix
KIT_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
              ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
KIT_FLAVOURS = ["RVT", "LVT", "SLVT"]

# A hardened block's timing model for each sign-off corner
BLOCK_CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}

TIMING_SCRIPT = Path(__file__).resolve().parent / "view_sdc_timing.tcl"

parser = argparse.ArgumentParser(description="Hand-off constraints read in a fresh timer")
parser.add_argument("--level", required=True, help="top module of the view")
parser.add_argument("--view", required=True, type=Path, help="folder of the level's hand-off views")
parser.add_argument("--signoff", required=True, type=Path, help="report.json of the sign-off run on the same layout")
parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder")
parser.add_argument("--macros", default="", help="SRAMs of the level, by Liberty name")
parser.add_argument("--block", action="append", default=[], metavar="NAME=DIR",
                    help="a hardened block read as its timing models from a view folder")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="time a mode with another SDC than the view's")
parser.add_argument("--parasitics", choices=["view", "signoff"], default="view",
                    help="the view's SPEF, or the one that the sign-off run extracted")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="SS TT FF")
limit = parser.add_mutually_exclusive_group(required=True)
limit.add_argument("--tolerance", type=float, help="largest difference of a slack, in ps")
limit.add_argument("--tolerance-share", type=float,
                   help="largest difference of a slack, as a share of the mode's core_clk period")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--work", required=True, type=Path, help="folder for the sessions' scripts and logs")
parser.add_argument("--report", required=True, type=Path)
args = parser.parse_args()

lines = []
problems = []


def note(text):
    print(f"views_sdc: {text}", flush=True)


def give_up(text):
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(f"Hand-off constraints of {args.level} in {args.view}\n\nresult FAIL, {text}\n")
    note(f"FAIL {text}")
    sys.exit(1)


# Check the inputs before the long reads
modes = args.modes.split()
corners = args.corners.split()
sdc_files = {mode: args.view / f"{args.level}_{mode}.sdc" for mode in modes}
for mapping in args.sdc:
    mode, _, path = mapping.partition("=")
    if mode not in sdc_files or not path:
        give_up(f"--sdc {mapping} names no timed mode")
    sdc_files[mode] = Path(path)
netlist = args.view / f"{args.level}.v"
blocks = {}
for mapping in args.block:
    name, _, folder = mapping.partition("=")
    blocks[name] = Path(folder)
needed = [netlist, args.signoff, *sdc_files.values()]
for corner in corners:
    if corner not in BLOCK_CORNERS:
        give_up(f"unknown corner {corner}")
    needed.append(args.signoff.parent / "parasitics" / f"{corner}.spef" if args.parasitics == "signoff"
                  else args.view / f"{args.level}_{corner}.spef")
    needed += [folder / f"{name}_{BLOCK_CORNERS[corner]}.lib" for name, folder in blocks.items()]
for path in needed:
    if not path.is_file():
        give_up(f"cannot read {path}")
try:
    figures = json.loads(args.signoff.read_text())["figures"]
except (OSError, ValueError, KeyError) as error:
    give_up(f"cannot read the figures of {args.signoff}: {error}")


def liberty(corner):
    files = [args.platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}{suffix}"
             for flavour in KIT_FLAVOURS for group, date, suffix in KIT_GROUPS]
    files += [args.platform / "lib" / "NLDM" / f"{name}.lib" for name in args.macros.split()]
    files += [folder / f"{name}_{BLOCK_CORNERS[corner]}.lib" for name, folder in blocks.items()]
    return files


def tolerance(mode):
    """The largest difference of a slack in the mode, in ps, or None where the period cannot be read."""
    if args.tolerance is not None:
        return args.tolerance
    found = re.search(r"^create_clock -name core_clk -period (\S+) ", sdc_files[mode].read_text(), re.M)
    try:
        return args.tolerance_share * float(found.group(1)) if found else None
    except ValueError:
        return None


def run_session(mode, corner):
    name = f"{mode}_{corner}"
    log = args.work / f"{name}.log"
    spef = (args.signoff.parent / "parasitics" / f"{corner}.spef" if args.parasitics == "signoff"
            else args.view / f"{args.level}_{corner}.spef")
    environment = dict(os.environ, CHECK_TOP=args.level, CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef),
                       CHECK_SDC=str(sdc_files[mode]), CHECK_PATHS=str(args.work / f"{name}.paths.rpt"),
                       CHECK_LIBERTY=" ".join(str(path) for path in liberty(corner)))
    note(f"{args.level} {name} started")
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(TIMING_SCRIPT)],
                                   stdout=output, stderr=subprocess.STDOUT, env=environment)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.time() - started
    memory_gb = usage.ru_maxrss / 1024 / 1024
    code = os.waitstatus_to_exitcode(status)
    note(f"{args.level} {name} ended in {seconds:.0f} s, {memory_gb:.1f} GB, exit {code}")
    return name, mode, corner, log, code, seconds, memory_gb


def read_session(mode, corner, log, code):
    """The session's slacks in ns, or the reason it cannot be read."""
    text = log.read_text(errors="replace")
    if code != 0:
        return None, f"the timer ended with exit {code}"
    if "check: done" not in text:
        return None, "the timer stopped before the end of its script"
    sdc_part = re.search(r"^check: reading .*?$(.*?)^check: read ", text, re.S | re.M)
    if not sdc_part:
        return None, "the SDC was not read"
    unread = [line for line in sdc_part.group(1).splitlines() if re.match(r"\s*(Warning|Error)", line)]
    if unread:
        return None, f"{len(unread)} messages while reading the SDC, first: {unread[0].strip()}"
    slacks = {}
    for side in ("setup", "hold"):
        found = re.search(rf"^check: {side}_ns (\S+)$", text, re.M)
        if not found:
            return None, f"no {side} slack"
        try:
            slacks[side] = float(found.group(1))
        except ValueError:
            return None, f"unreadable {side} slack {found.group(1)}"
    annotation = re.search(r"^check: unannotated drivers (\d+)$", text, re.M)
    slacks["unannotated"] = int(annotation.group(1)) if annotation else None
    return slacks, None


args.work.mkdir(parents=True, exist_ok=True)
note(f"{args.level}: {len(modes) * len(corners)} sessions in {args.work}, {args.jobs} at a time")
begun = time.time()
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    sessions = list(pool.map(lambda pair: run_session(*pair), [(mode, corner) for mode in modes for corner in corners]))
wall = time.time() - begun

# Compare each slack with sign-off's
rows = []
for name, mode, corner, log, code, seconds, memory_gb in sessions:
    slacks, reason = read_session(mode, corner, log, code)
    limit_ps = tolerance(mode)
    if limit_ps is None:
        reason = f"cannot read the core_clk period of {sdc_files[mode]}"
    if reason:
        problems.append(f"{name}: {reason} ({log})")
        rows.append(f"{mode:6} {corner:3} {'-':6} {'-':>10} {'-':>10} {'-':>8} {'-':>8}  cannot be read: {reason}")
        continue
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            problems.append(f"{name}: sign-off has no figure {key}")
            continue
        signoff_ps = float(figures[key]) * 1000
        view_ps = slacks[side] * 1000
        difference = view_ps - signoff_ps
        verdict = "ok" if abs(difference) <= limit_ps else "OVER"
        if verdict != "ok":
            problems.append(f"{name}: {side} {view_ps:.2f} ps against sign-off's {signoff_ps:.2f} ps")
        rows.append(f"{mode:6} {corner:3} {side:6} {signoff_ps:10.2f} {view_ps:10.2f} {difference:+8.2f} "
                    f"{limit_ps:8.2f}  {verdict}")
    rows.append(f"{'':6} {'':3} {'':6} {'':10} {'':10} {'':8} {'':8}  {slacks['unannotated']} unannotated drivers, "
                f"{seconds:.0f} s, {memory_gb:.1f} GB")

report = [f"Hand-off constraints of {args.level} in {args.view}, read in a fresh timer",
          "",
          f"parasitics      {'the view SPEF' if args.parasitics == 'view' else 'sign-off SPEF'}",
          f"sign-off run    {args.signoff}",
          f"tolerance       {f'{args.tolerance} ps' if args.tolerance is not None else f'{args.tolerance_share:.1%} of the period'}",
          f"sessions        {len(sessions)} in {wall:.0f} s, at most {max(s[6] for s in sessions):.1f} GB each",
          "",
          f"{'mode':6} {'cor':3} {'slack':6} {'sign-off':>10} {'view':>10} {'diff':>8} {'limit':>8}",
          f"{'':6} {'':3} {'':6} {'ps':>10} {'ps':>10} {'ps':>8} {'ps':>8}",
          *rows,
          ""]
if problems:
    report += [f"result FAIL, {len(problems)} problems", *[f"  {problem}" for problem in problems]]
else:
    report.append("result PASS, every slack within its limit of sign-off's")
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(report) + "\n")
for line in report:
    note(line)
sys.exit(1 if problems else 0)
