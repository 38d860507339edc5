import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: fill_marking.py GDS_IN GDS_OUT")
source, target = sys.argv[1:]

# Metal1 to Metal5 and TopMetal1 on their nofill datatype (SG13G2 layout rules, chapter 2, layer table)
MARKED_LAYERS = [8, 10, 30, 50, 67, 126]
NOFILL = 23
BOUNDARY = (189, 4)

layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    sys.exit(f"fill_marking: cannot read {source}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill_marking: {source} has {len(tops)} top cells, not one")
top = tops[0]

boundary = layout.find_layer(*BOUNDARY)
outline = [] if boundary is None else list(top.shapes(boundary).each())
if len(outline) != 1:
    sys.exit(f"fill_marking: {source} has {len(outline)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]} in {top.name}, not one")
if not (outline[0].is_box() or outline[0].polygon.is_box()):
    sys.exit(f"fill_marking: the boundary of {top.name} is not one rectangle")
die_box = outline[0].bbox()

for number in MARKED_LAYERS:
    shapes = top.shapes(layout.layer(number, NOFILL))
    if not any(shape.is_box() and shape.box == die_box for shape in shapes.each()):
        shapes.insert(die_box)

# written beside the target and renamed, so that a failed write leaves no partial GDS
partial = target + ".partial"
options = db.SaveLayoutOptions()
options.format = "GDS2"
# no write time in the library and structure headers, so that a rebuild gives the same bytes
options.gds2_write_timestamps = False
layout.write(partial, options)
os.replace(partial, target)
print(f"fill_marking: {top.name} marked on {', '.join(f'{number}/{NOFILL}' for number in MARKED_LAYERS)} over {die_box.to_dtype(layout.dbu)} um")
