#!/usr/bin/env python3
"""Copy of a netlist with the ECO's gates held open, and the list of the points that the ECO changed.

Each gate named eco_* has the changed signal on A and the synchronizer's output on B, which may come through a
buffer of the ECO. With B tied to the value that lets A through (1 for an AND, 0 for an OR), the copy must
equal the netlist before the ECO. Buffers and the XOR gates that make a full adder's sum (eco_adder_*)
change no function and are left as they are.
"""
import argparse
import re
import sys

OPEN_VALUE = {"AND2": "1'b1", "OR2": "1'b0"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--points", required=True, help="table of the gates and the nets they change")
parser.add_argument("--expect", type=int, required=True, help="number of gates the ECO made")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+?)(x\w+)?_ASAP7_75t_\w+\s+\\?(eco_\w+)\s*\((.*?)\);", re.S | re.M)

gates = []
out = []
last = 0
for match in instance.finditer(text):
    function, name, body = match.group(1), match.group(3), match.group(4)
    if function == "BUF" or name.startswith("eco_adder_"):
        continue
    if function not in OPEN_VALUE:
        sys.exit(f"eco_disable: {name} is a {function}, not a gate of the ECO")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if set(pins) != {"A", "B", "Y"}:
        sys.exit(f"eco_disable: {name} has pins {sorted(pins)}, not A, B and Y")
    opened, count = re.subn(r"\.B\([^()]*\)", f".B({OPEN_VALUE[function]})", body)
    if count != 1:
        sys.exit(f"eco_disable: no B pin on {name}")
    out.append(text[last:match.start(4)])
    out.append(opened)
    last = match.end(4)
    gates.append((name, function, pins["A"].strip(), pins["B"].strip(), pins["Y"].strip()))
out.append(text[last:])

if len(gates) != args.expect:
    sys.exit(f"eco_disable: {len(gates)} gates found, {args.expect} expected")

with open(args.out, "w") as handle:
    handle.write("".join(out))
with open(args.points, "w") as handle:
    handle.write("gate\tfunction\tchanged net (A)\tsynchronizer (B)\toutput (Y)\n")
    for gate in gates:
        handle.write("\t".join(gate) + "\n")
print(f"eco_disable: {len(gates)} gates held open in {args.out}")
