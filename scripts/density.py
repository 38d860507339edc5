import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: density.py GDS REPORT")
gds_file, report_file = sys.argv[1:]

# layers as the kit's density deck counts them: drawing and fill, less slits
# TopMetal2 belongs to the chip and may be empty. Any other empty layer means a wrong layer map.
LAYERS = [
    ("Activ", 1),
    ("GatPoly", 5),
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING, FILL, SLIT = 0, 22, 24
BOUNDARY = (189, 4)
WINDOW = 800.0
STEP = 400.0

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit(f"density: cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"density: {gds_file} has {len(tops)} top cells, not one")
top = tops[0]
store = db.DeepShapeStore()


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# die from the placement boundary, which the stream-out writes from the DEF's die area
die = region(*BOUNDARY)
if die.is_empty():
    sys.exit(f"density: {gds_file} has no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
die_box = die.bbox()
die_area = die.area()
if die_area != die_box.area():
    sys.exit("density: the boundary is not one rectangle")


# windows stepped from the lower left, with a last one flush with the upper and right edges
def starts(low, high):
    size = int(WINDOW / layout.dbu)
    step = int(STEP / layout.dbu)
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, step))
    if found[-1] + size < high:
        found.append(high - size)
    return found


windows = [
    db.Box(x, y, min(x + int(WINDOW / layout.dbu), die_box.right), min(y + int(WINDOW / layout.dbu), die_box.top))
    for x in starts(die_box.left, die_box.right)
    for y in starts(die_box.bottom, die_box.top)
]

lines = [f"die {die_box.width() * layout.dbu:.2f} {die_box.height() * layout.dbu:.2f} windows {len(windows)} of {WINDOW:.0f} um"]
for name, number in LAYERS:
    shapes = (region(number, DRAWING) + region(number, FILL) - region(number, SLIT)).merged()
    shapes &= die
    if shapes.is_empty() and name != "TopMetal2":
        sys.exit(f"density: {gds_file} has nothing on {name} ({number}/{DRAWING})")
    total = shapes.area() / die_area
    densities = []
    for window in windows:
        inside = db.Region(window)
        densities.append((shapes & inside).area() / window.area())
    low = min(range(len(windows)), key=lambda i: densities[i])
    high = max(range(len(windows)), key=lambda i: densities[i])
    lines.append(
        f"{name} global {100 * total:.1f} window_min {100 * densities[low]:.1f} at {windows[low].left * layout.dbu:.0f},{windows[low].bottom * layout.dbu:.0f}"
        f" window_max {100 * densities[high]:.1f} at {windows[high].left * layout.dbu:.0f},{windows[high].bottom * layout.dbu:.0f}"
    )

with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
