#!/usr/bin/env python3
"""Find the net of a flat netlist that computes a given function of a few registers.

A functional ECO keeps every start net whose function is unchanged, so it needs the net that
carries a decode which synthesis left unnamed. The registers' QN outputs are set to every
combination of their values, the combinational cells fed only by them are evaluated from the
kit's Liberty functions, and each net is compared with the wanted truth table.

Usage: function_net.py NETLIST --liberty LIB... --register 'u_ring.message_cmd[{bit}]' --bits 16
         --function '(value >> 2) == 0x40'
Prints the one net that matches, or '~NET' for one that gives the complement, and fails if none
or several match.
"""
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--register", required=True, help="register name with {bit} for the bit number")
parser.add_argument("--bits", type=int, required=True)
parser.add_argument("--function", required=True, help="Python expression of the integer value")
args = parser.parse_args()

if args.bits > 20:
    sys.exit("function_net: at most 20 registers, for an exhaustive truth table")
patterns = 1 << args.bits
full = (1 << patterns) - 1

# Output functions of the kit's cells, by name without the threshold suffix
functions = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+?)_ASAP7_75t_\w+?\"?\s*\)\s*\{", text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end(): pin.end() + 4000]
            head = head[: head.find("timing")] if "timing" in head else head
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", head)
            if direction and direction.group(1) == "output" and function:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
if not functions:
    sys.exit("function_net: no cell function read from the Liberty files")
print(f"function_net: {len(functions)} cell functions", file=sys.stderr)

# Cells of the netlist
with open(args.netlist) as file:
    netlist = file.read()
cells = []
for match in re.finditer(r"^\s*(\w+?)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
print(f"function_net: {len(cells)} cells in {args.netlist}", file=sys.stderr)


# Truth table of register bit i over every pattern: bit p of the table is bit i of p
def variable(bit):
    period = 2 << bit
    table = ((1 << (1 << bit)) - 1) << (1 << bit)
    length = period
    while length < patterns:
        table |= table << length
        length *= 2
    return table & full


# Set the registers' QN outputs
values = {}
names = {args.register.format(bit=bit): bit for bit in range(args.bits)}
for master, name, pins in cells:
    bare = re.sub(r"\$\w+$", "", name).replace("\\", "")
    if bare in names and "QN" in pins:
        values[pins["QN"]] = full ^ variable(names[bare])
if len(values) != args.bits:
    sys.exit(f"function_net: found {len(values)} of the {args.bits} registers {args.register}")


# Evaluate the cells fed only by known nets until nothing changes
def evaluate(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda pin: f"inputs['{pin.group(1)}']", expression)
    return eval(expression) & full


done = set()
changed = True
while changed:
    changed = False
    for master, name, pins in cells:
        if name in done or master not in functions:
            continue
        inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
        if not inputs or not all(net in values for net in inputs.values()):
            continue
        known = {pin: values[net] for pin, net in inputs.items()}
        for pin, function in functions[master].items():
            if pin in pins:
                values[pins[pin]] = evaluate(function, known)
        done.add(name)
        changed = True
print(f"function_net: {len(done)} cells evaluated", file=sys.stderr)

# Compare every net with the wanted function
wanted = 0
for value in range(patterns):
    if eval(args.function, {}, {"value": value}):
        wanted |= 1 << value
found = [net for net, table in values.items() if table == wanted]
found += ["~" + net for net, table in values.items() if table == full ^ wanted]
if len(found) != 1:
    sys.exit(f"function_net: {len(found)} nets match {args.function}: {found[:5]}")
print(f"function_net: {found[0]} computes {args.function}", file=sys.stderr)
print(found[0])
