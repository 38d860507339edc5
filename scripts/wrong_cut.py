#!/usr/bin/env python3
import re
import sys

# A deliberately wrong cut for the proof to find: the two data inputs of the multiplexer that
# drives the named net are swapped.
if len(sys.argv) != 4:
    sys.exit("usage: wrong_cut.py NETLIST NET OUT")
netlist, net, out = sys.argv[1:]
text = open(netlist).read()
instance = re.compile(r"sg13g2_mux2_\d+ \S+ \((?:[^;]*?)\.X\(" + re.escape(net) + r"\)\);", re.S)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"wrong_cut: {len(found)} multiplexers drive {net}")
cell = found[0]
inputs = dict(re.findall(r"\.(A0|A1)\(([^()]*)\)", cell))
if set(inputs) != {"A0", "A1"}:
    sys.exit(f"wrong_cut: the multiplexer on {net} lacks a data input")
swapped = cell.replace(f".A0({inputs['A0']})", ".A0(\0)").replace(f".A1({inputs['A1']})", f".A1({inputs['A0']})")
swapped = swapped.replace(".A0(\0)", f".A0({inputs['A1']})")
open(out, "w").write(text.replace(cell, swapped))
print(f"wrong_cut: {net} now takes A0 {inputs['A1']} and A1 {inputs['A0']}")
