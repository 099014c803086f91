#!/usr/bin/env python3
# Shift cone of a netlist

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)


def output_pins(model_files):
    outputs = defaultdict(set)
    for path in model_files:
        with open(path) as source:
            for match in MODULE.finditer(source.read()):
                outputs[match.group(1)].update(OUTPUT.findall(match.group(2)))
    return outputs


def bits(expression):
    """Split a connection into its single nets, leaving constants out."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{} ").split(",")
    else:
        parts = [expression]
    return [part.strip() for part in parts if part.strip() and not re.match(r"^\d*'[bhd]", part.strip())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--start", default="scan_out", help="output port whose cone is kept")
    parser.add_argument("--tie", action="append", default=[],
                        help="CELL_PATTERN:PIN held low, for pins that shift mode does not read")
    parser.add_argument("--clock-gate-model", help="module that stands for every ICG cell")
    parser.add_argument("--wrappers", help="file for the ICG cells' wrappers")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    gates = set()
    ties = [(re.compile(item.split(":")[0]), item.split(":")[1]) for item in args.tie]

    with open(args.netlist) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"scan_cone: no module {args.top} in {args.netlist}")
    statements = module.group(0).split(";")

    # Index the drivers of every net
    header = []
    instances = []
    driver = {}
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("module", "input", "output", "inout", "wire"):
            header.append(statement)
            continue
        if words[0] == "assign":
            target, source_net = statement.split("assign", 1)[1].split("=", 1)
            index = len(instances)
            instances.append(("assign", statement, {"Y": target.strip(), "A": source_net.strip()}, {"Y"}))
            driver[target.strip()] = index
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"scan_cone: cannot read {statement.strip()[:80]}")
        cell = match.group(1)
        if cell not in outputs and args.clock_gate_model and cell.startswith("ICG"):
            outputs[cell] = {"GCLK"}
            gates.add(cell)
        if cell not in outputs:
            sys.exit(f"scan_cone: no model for cell {cell}")
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        index = len(instances)
        instances.append((cell, statement, pins, outputs[cell]))
        for pin, net in pins.items():
            if pin in outputs[cell]:
                for bit in bits(net):
                    driver[bit] = index

    # Walk back from the start port
    start_port = re.search(r"\boutput\s+(\[[^\]]*\])?\s*" + re.escape(args.start) + r"\b", module.group(0))
    if not start_port:
        sys.exit(f"scan_cone: {args.top} has no output {args.start}")
    if start_port.group(1):
        high, low = [int(value) for value in start_port.group(1).strip("[]").split(":")]
        pending = [f"{args.start}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        pending = [args.start]
    kept = set()
    tied = defaultdict(set)
    while pending:
        net = pending.pop()
        index = driver.get(net)
        if index is None or index in kept:
            continue
        kept.add(index)
        cell, _, pins, cell_outputs = instances[index]
        for pin, connection in pins.items():
            if pin in cell_outputs:
                continue
            if any(pattern.match(cell) and pin == tie_pin for pattern, tie_pin in ties):
                tied[index].add(pin)
                continue
            pending.extend(bits(connection))

    # Write the module with the cone alone
    with open(args.output, "w") as target:
        for statement in header:
            target.write(statement.rstrip() + ";")
        target.write("\n")
        for index in sorted(kept):
            cell, statement, pins, _ = instances[index]
            for pin in tied[index]:
                statement = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", statement)
            target.write(statement.rstrip() + ";")
        target.write("\nendmodule\n")

    # Wrap the model for each clock gate cell
    if args.wrappers:
        with open(args.wrappers, "w") as target:
            for cell in sorted(gates):
                target.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  {args.clock_gate_model} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule\n")

    counts = defaultdict(int)
    for index in kept:
        counts[re.sub(r"x\w*$", "", instances[index][0])] += 1
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items(), key=lambda item: -item[1])[:6])
    print(f"scan_cone: {len(kept)} of {len(instances)} cells kept ({summary})")


if __name__ == "__main__":
    main()
