import argparse
import re
import sys

# A picture of a change in the metal layers: the die, the macros, the new wires of each layer widened so
# that they show at the picture's scale, and the spares that the change uses.
parser = argparse.ArgumentParser()
parser.add_argument("defile", help="the change's final DEF")
parser.add_argument("wires", help="new wire pieces, one a line: layer and rectangle in microns")
parser.add_argument("spares", help="spares used: name, kind, instance and place in microns")
parser.add_argument("lefs", nargs="+", help="macro LEFs, for their sizes")
arguments = parser.parse_args()

sizes = {}
for path in arguments.lefs:
    text = open(path).read()
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))

text = open(arguments.defile).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
lines = [f"frame #000000 {die[0]} {die[1]} {die[2]} {die[3]}"]
macros = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    lines.append(f"box #c8c8c8 {x0} {y0} {x0 + width} {y0 + height}")
    macros += 1
if macros != 6:
    sys.exit(f"eco2_boxes: {macros} macros in the DEF, not 6")

colours = {"Metal1": "#208020", "Metal2": "#2050d0", "Metal3": "#d03030", "Via1": "#208020", "Via2": "#802080"}
half = 1.5
pieces = 0
for number, line in enumerate(open(arguments.wires), 1):
    words = line.split()
    if not words:
        continue
    if len(words) != 5 or words[0] not in colours:
        sys.exit(f"eco2_boxes: line {number} of {arguments.wires} is not read: {line.strip()}")
    x0, y0, x1, y1 = (float(word) for word in words[1:])
    lines.append(f"box {colours[words[0]]} {x0 - half} {y0 - half} {x1 + half} {y1 + half}")
    pieces += 1
for line in open(arguments.spares):
    words = line.split()
    x, y = float(words[3]), float(words[4])
    lines.append(f"frame #000000 {x - 8} {y - 8} {x + 8} {y + 8}")
print("\n".join(lines))
print(f"eco2_boxes: {pieces} wire pieces, {macros} macros", file=sys.stderr)
