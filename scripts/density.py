import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: density.py GDS REPORT")
gds_file, report_file = sys.argv[1:]


# a run that cannot measure leaves that reason in the report, not an older report
def stop(message):
    with open(report_file, "w") as report:
        report.write(f"density: FAIL, {message}\n")
    sys.exit(f"density: {message}")


# name, GDS layer, whether its windows are held to MFil.h and MFil.k, and the global range with its
# rules, which is reported but does not fail (SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22)
LAYERS = [
    ("Activ", 1, False, (35, 55, "AFil.g")),
    ("GatPoly", 5, False, (15, None, "GFil.g")),
    ("Metal1", 8, True, (35, 60, "M1.j/k")),
    ("Metal2", 10, True, (35, 60, "Mn.j/k")),
    ("Metal3", 30, True, (35, 60, "Mn.j/k")),
    ("Metal4", 50, True, (35, 60, "Mn.j/k")),
    ("Metal5", 67, True, (35, 60, "Mn.j/k")),
    ("TopMetal1", 126, False, (25, 70, "TM1.c/d")),
]
WINDOW_MINIMUM, WINDOW_MAXIMUM = 25, 75
FILLED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
DRAWING, FILL, NOFILL, SLIT = 0, 22, 23, 24
BOUNDARY = (189, 4)
TOP_METAL2 = 134
NO_METAL_FILLER = 160
WINDOW = 800.0
STEP = 400.0
TILE = 100.0
THREADS = 8

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{gds_file} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def um(value):
    return f"{value * dbu:.2f}"


def layers_numbered(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def count_shapes(index):
    count = 0
    first = None
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if first is None:
            first = shapes.shape().bbox().transformed(shapes.trans()).p1
        count += 1
        shapes.next()
    return count, first


# die from the top cell's own placement boundary, which the stream-out writes from the DEF's die area
boundary = layout.find_layer(*BOUNDARY)
outline = [] if boundary is None else list(top.shapes(boundary).each())
if len(outline) != 1:
    stop(f"{gds_file} has {len(outline)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]} in {top.name}, not one")
die_box = outline[0].bbox()
if not (outline[0].is_box() or outline[0].polygon.is_box()):
    stop("the boundary is not one rectangle")
die = db.Region(die_box)
die_area = die_box.area()


# windows stepped from the lower left, with a last one flush with the upper and right edges
size = int(round(WINDOW / dbu))
step = int(round(STEP / dbu))


def starts(low, high):
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, step))
    if found[-1] + size < high:
        found.append(high - size)
    return found


windows = [
    db.Box(x, y, min(x + size, die_box.right), min(y + size, die_box.top))
    for x in starts(die_box.left, die_box.right)
    for y in starts(die_box.bottom, die_box.top)
]


# Each tile measures its merged shapes in every window and in the die, so that the work stays in the
# tiling threads. Deep regions are avoided because their merge counts the overlap of abutting cells
# twice (the Metal1 rails), and a flat merge of the cells' layers takes minutes.
class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.sums = [0] * (len(windows) + 1)
        self.tiles = 0

    def put(self, ix, iy, tile, measured, dbu, clip):
        self.tiles += 1
        for number, area in enumerate(measured):
            self.sums[number] += area


tiling = db.TilingProcessor()
tiling.dbu = dbu
tiling.frame = die_box.to_dtype(dbu)
tiling.tile_origin(die_box.left * dbu, die_box.bottom * dbu)
tiling.tile_size(TILE, TILE)
tile_length = int(round(TILE / dbu))
tile_count = -(-die_box.width() // tile_length) * -(-die_box.height() // tile_length)
tiling.threads = THREADS
for number, window in enumerate(windows):
    tiling.var(f"window{number}", window)
tiling.var("die", die_box)
measures = ", ".join([f"shapes.area(window{number})" for number in range(len(windows))] + ["shapes.area(die)"])
areas = {}
for name, number, held, global_range in LAYERS:
    drawing = layout.find_layer(number, DRAWING)
    if drawing is None or top.begin_shapes_rec(drawing).at_end():
        stop(f"{gds_file} has nothing on {name} ({number}/{DRAWING})")
    terms = {}
    for kind, datatype in (("drawing", DRAWING), ("fill", FILL), ("slit", SLIT)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            terms[kind] = f"{name}_{kind}"
            tiling.input(terms[kind], top.begin_shapes_rec(index))
    expression = terms["drawing"]
    if "fill" in terms:
        expression = f"({expression} + {terms['fill']})"
    if "slit" in terms:
        expression = f"({expression} - {terms['slit']})"
    areas[name] = Areas()
    tiling.output(f"{name}_area", areas[name])
    tiling.queue(f"var shapes = {expression} & _tile; _output({name}_area, [{measures}])")
tiling.execute("density")

lines = [f"die {um(die_box.width())} x {um(die_box.height())} um, {len(windows)} windows of {WINDOW:.0f} um stepped by {STEP:.0f} um"]
failures = []

for name, number, held, global_range in LAYERS:
    result = areas[name]
    if result.tiles != tile_count:
        stop(f"{result.tiles} of {tile_count} tiles measured on {name}")
    total = 100 * result.sums[-1] / die_area
    densities = [100 * area / window.area() for area, window in zip(result.sums, windows)]
    low = min(range(len(windows)), key=lambda i: densities[i])
    high = max(range(len(windows)), key=lambda i: densities[i])
    minimum, maximum, rule = global_range
    kit = f"{minimum} to {maximum}" if maximum is not None else f"at least {minimum}"
    verdict = "outside" if total < minimum or (maximum is not None and total > maximum) else "inside"
    lines.append(
        f"{name} global {total:.1f} kit {kit} ({rule}) {verdict}"
        f" window_min {densities[low]:.1f} at {um(windows[low].left)},{um(windows[low].bottom)}"
        f" window_max {densities[high]:.1f} at {um(windows[high].left)},{um(windows[high].bottom)}"
    )
    if name not in FILLED:
        continue
    for window, density in zip(windows, densities):
        corner = f"{um(window.left)},{um(window.bottom)}"
        mark = ""
        if held and density < WINDOW_MINIMUM:
            mark = f" under {WINDOW_MINIMUM}"
            failures.append(f"FAIL {name} window at {corner}: {density:.2f}% under {WINDOW_MINIMUM}% (MFil.h)")
        if held and density > WINDOW_MAXIMUM:
            mark = f" over {WINDOW_MAXIMUM}"
            failures.append(f"FAIL {name} window at {corner}: {density:.2f}% over {WINDOW_MAXIMUM}% (MFil.k)")
        lines.append(f"{name} window {corner} {density:.2f}{mark}")

# TopMetal2 belongs to the chip: any datatype, texts and pins included
top_metal2 = 0
for index in layers_numbered(TOP_METAL2):
    count, first = count_shapes(index)
    if count:
        datatype = layout.get_info(index).datatype
        failures.append(f"FAIL TopMetal2: {count} shapes on {TOP_METAL2}/{datatype}, first at {um(first.x)},{um(first.y)}")
    top_metal2 += count
lines.append(f"TopMetal2 shapes {top_metal2}")

# The no-fill marking must cover the outline on every layer that the block fills, and stay inside it
# to keep the chip's fill around the block. A general exclusion would also stop the chip's TopMetal2 fill.
for name, number, held, global_range in LAYERS:
    if name not in FILLED:
        continue
    index = layout.find_layer(number, NOFILL)
    marking = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()
    uncovered = (die - marking).area() * dbu * dbu
    outside = (marking - die).area() * dbu * dbu
    lines.append(f"{name} nofill {number}/{NOFILL} unmarked {uncovered:.2f} um2 outside {outside:.2f} um2")
    if uncovered > 0:
        failures.append(f"FAIL {name} nofill {number}/{NOFILL}: {uncovered:.2f} um2 of the outline unmarked")
    if outside > 0:
        failures.append(f"FAIL {name} nofill {number}/{NOFILL}: {outside:.2f} um2 outside the outline")

exclusion = 0
for index in layers_numbered(NO_METAL_FILLER):
    count, first = count_shapes(index)
    if count:
        datatype = layout.get_info(index).datatype
        failures.append(f"FAIL NoMetFiller: {count} shapes on {NO_METAL_FILLER}/{datatype}, first at {um(first.x)},{um(first.y)}")
    exclusion += count
lines.append(f"NoMetFiller shapes {exclusion}")

lines += failures
lines.append(f"density: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
