#!/usr/bin/env python3
# Netlist copy for checks

import argparse
import re
import sys


INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()([^;]*)(\)\s*;)", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d)_(ASAP7_75t_\w+)$")


def plain_flops(body, scan_enable):
    """Swap scan flops for plain ones, after checking that scan_enable reaches every SE pin.

    A scan flop whose QN drives nothing, such as a spare with its inputs tied, has no function
    and is left out.
    """
    # Map the nets that buffers and inverters drive
    stage = {}
    for match in INSTANCE.finditer(body):
        cell = match.group(2)
        if re.match(r"^(BUF|INV|HB|CKINV)", cell):
            pins = dict(PIN.findall(match.group(4)))
            if "A" in pins and "Y" in pins:
                stage[pins["Y"]] = (pins["A"], cell.startswith(("INV", "CKINV")))

    # Follow an SE pin back to the scan enable through buffers and inverters
    def follows_enable(net):
        inverted = False
        for _ in range(64):
            if net == scan_enable:
                return not inverted
            if net not in stage:
                return False
            net, inverting = stage[net]
            inverted ^= inverting
        return False

    wrong = []
    swapped = 0
    unloaded = 0

    def swap(match):
        nonlocal swapped, unloaded
        flop = SCAN_FLOP.match(match.group(2))
        if not flop:
            return match.group(0)
        edge, drive, flavour = flop.groups()
        pins = dict(PIN.findall(match.group(4)))
        if not pins.get("QN"):
            unloaded += 1
            return ""
        if not follows_enable(pins.get("SE", "")):
            wrong.append(match.group(3).strip(" ("))
            return match.group(0)
        swapped += 1
        plain = f"DFF{edge}QNx{min(int(drive), 3)}_{flavour}"
        connections = ", ".join(f".{pin}({pins[pin]})" for pin in ("CLK", "D", "QN") if pin in pins)
        return f"{match.group(1)}{plain}{match.group(3)}{connections}{match.group(5)}"

    body = INSTANCE.sub(swap, body)
    if wrong:
        sys.exit(f"netlist_copy: {len(wrong)} scan flops take SE from something else than {scan_enable}, "
                 f"such as {' '.join(wrong[:4])}")
    return body, swapped, unloaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tie-output", action="append", default=[],
                        help="output port, or PORT[HIGH:LOW], driven low in the copy, its old drivers left on a wire")
    parser.add_argument("--drop-cells", default="",
                        help="regular expression of cells to leave out, such as fill cells")
    parser.add_argument("--plain-flops", metavar="SCAN_ENABLE",
                        help="put each scan flop back to its plain twin, once its SE is seen to follow this input")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"netlist_copy: no module {args.top} in {args.netlist}")
    body = module.group(1)

    # Move the drivers of each tied output, or of its named bits, onto a wire of its own
    for item in args.tie_output:
        port, _, selected = item.partition("[")
        declaration = re.search(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body)
        if not declaration:
            sys.exit(f"netlist_copy: {args.top} has no output {port}")
        width = (declaration.group(1) or "").strip()
        detached = f"{port}_detached"
        header_end = body.index(declaration.group(0)) + len(declaration.group(0))
        connections = body[header_end:]
        if selected:
            high, low = [int(value) for value in selected.rstrip("]").split(":")]
            for bit in range(min(high, low), max(high, low) + 1):
                connections = re.sub(r"(\.\w+\s*\(\s*)" + re.escape(f"{port}[{bit}]"),
                                     r"\g<1>" + f"{detached}[{bit}]", connections)
            tie = "".join(f" assign {port}[{bit}] = 1'b0;\n" for bit in range(min(high, low), max(high, low) + 1))
        else:
            connections = re.sub(r"(\.\w+\s*\(\s*)" + re.escape(port) + r"\b", r"\g<1>" + detached, connections)
            connections = re.sub(r"(\bassign\s+)" + re.escape(port) + r"\b", r"\g<1>" + detached, connections)
            bits = 1
            if width:
                high, low = [int(value) for value in width.strip("[]").split(":")]
                bits = abs(high - low) + 1
            tie = f" assign {port} = {bits}'b0;\n"
        body = body[:header_end] + f"\n wire {width} {detached};\n" + tie + connections

    # Leave out cells without function
    dropped = 0
    if args.drop_cells:
        pattern = re.compile(r"^\s*(?:" + args.drop_cells + r")\s+\S+\s*\([^;]*\);\s*\n", re.M)
        body, dropped = pattern.subn("", body)

    swapped = 0
    unloaded = 0
    if args.plain_flops:
        body, swapped, unloaded = plain_flops(body, args.plain_flops)

    with open(args.output, "w") as target:
        target.write(text[:module.start(1)] + body + text[module.end(1):])
    print(f"netlist_copy: {args.output}: {len(args.tie_output)} outputs tied low, {dropped} cells left out, "
          f"{swapped} scan flops made plain, {unloaded} unloaded scan flops left out")


if __name__ == "__main__":
    main()
