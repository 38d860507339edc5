import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="GDS layers whose shapes differ between two layouts of one block")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("out")
parser.add_argument("--top", default="gannet_sf")
parser.add_argument("--names", help="the kit's layer properties (.lyp), for layer names")
parser.add_argument("--allowed", nargs="+", metavar="MASK", help="masks that may differ, such as Metal1; any other fails")
arguments = parser.parse_args()


def stop(text):
    sys.exit(f"mask_layers: {text}")


# layer names by GDS layer and datatype
names = {}
if arguments.names:
    try:
        tree = ElementTree.parse(arguments.names)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer names in {arguments.names}: {error}")
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    if not names:
        stop(f"{arguments.names} names no layer")
elif arguments.allowed:
    stop("--allowed needs the layer names of --names")


# the mask of a GDS layer number is its name before the purpose, as Metal1 of Metal1.filler
masks_by_number = {}
for (number, datatype), name in sorted(names.items()):
    masks_by_number.setdefault(number, name.split(".")[0])


def mask(key):
    return masks_by_number.get(key[0], f"unnamed layer {key[0]}")


if arguments.allowed:
    unknown = set(arguments.allowed) - set(masks_by_number.values())
    if unknown:
        stop(f"no layer of {arguments.names} belongs to {', '.join(sorted(unknown))}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if not layout.has_cell(arguments.top):
        stop(f"{path} holds no cell {arguments.top}")
    return layout


layouts = [load(arguments.before), load(arguments.after)]
if layouts[0].dbu != layouts[1].dbu:
    stop(f"the database units differ, {layouts[0].dbu} against {layouts[1].dbu}")
dbu = layouts[0].dbu


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


indexes = [layer_indexes(layout) for layout in layouts]


# Each layer that a cell holds, its children included, as (layer, datatype).
def cell_layers(side, cell_index):
    cell = layouts[side].cell(cell_index)
    return [key for key, index in indexes[side].items() if not cell.bbox(index).empty()]


used_layers = set()
for side in (0, 1):
    used_layers.update(cell_layers(side, layouts[side].cell(arguments.top).cell_index()))

# cells of the block in both files, compared by name
cells = [{layouts[side].cell(index).name for index in layouts[side].cell(arguments.top).called_cells()}
         | {arguments.top} for side in (0, 1)]
only = [sorted(cells[0] - cells[1]), sorted(cells[1] - cells[0])]

shapes = collections.Counter()
area = collections.Counter()
instances = collections.Counter()
placements = 0
where = collections.defaultdict(set)


def texts(shapes_of_layer):
    return collections.Counter((text.text_string, str(text.text_trans))
                               for text in shapes_of_layer.each(db.Shapes.STexts))


def region(shapes_of_layer):
    polygons = db.Region(shapes_of_layer)
    polygons.merged_semantics = False
    return polygons


for name in sorted(cells[0] & cells[1]):
    pair = [layout.cell(name) for layout in layouts]

    # own shapes, compared shape by shape
    for key in set(indexes[0]) | set(indexes[1]):
        own = [pair[side].shapes(indexes[side][key]) if key in indexes[side] else db.Shapes() for side in (0, 1)]
        if own[0].size() == 0 and own[1].size() == 0:
            continue
        polygons = [region(layer_shapes) for layer_shapes in own]
        unmatched = [polygons[0].not_in(polygons[1]), polygons[1].not_in(polygons[0])]
        labels = [texts(layer_shapes) for layer_shapes in own]
        count = sum(part.count() for part in unmatched) + sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        if count:
            shapes[key] += count
            area[key] += sum(part.area() for part in unmatched) * dbu * dbu
            where[key].add(name)

    # instances by cell name and placement; a differing one marks every layer of its cell
    placed = []
    for side in (0, 1):
        layout = layouts[side]
        cell_names = {index: layout.cell(index).name for index in pair[side].each_child_cell()}
        placed.append(collections.Counter(
            (cell_names[inst.cell_index], str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
            for inst in pair[side].each_inst()))
    for side in (0, 1):
        differing = collections.Counter()
        for entry, count in (placed[side] - placed[1 - side]).items():
            differing[entry[0]] += count
            placements += count
        for child, count in differing.items():
            for key in cell_layers(side, layouts[side].cell(child).cell_index()):
                instances[key] += count
                where[key].add(name)

# report
differing_layers = sorted(set(shapes) | set(instances))
lines = []
for key in differing_layers:
    label = names.get(key, "unnamed")
    places = sorted(where[key])
    cell_text = ", ".join(places[:3]) + (f" and {len(places) - 3} more" if len(places) > 3 else "")
    lines.append(f"{label:<18} {key[0]}/{key[1]:<4} shapes {shapes[key]:>7}  area {area[key]:>12.3f} um2"
                 f"  instances {instances[key]:>6}  in {cell_text}")
listed = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in differing_layers)
summary = (f"mask_layers: {len(differing_layers)} of {len(used_layers)} layers differ"
           + (f" ({listed})" if differing_layers else "")
           + f", from {sum(shapes.values())} shapes and {placements} instance placements"
           + f" that only one of {arguments.before} and {arguments.after} holds")
lines.append(summary)
masks = sorted({mask(key) for key in differing_layers}, key=lambda name: min(key for key in differing_layers if mask(key) == name))
lines.append(f"mask_layers: masks that differ: {', '.join(masks) if masks else 'none'}")
outside = [name for name in masks if arguments.allowed and name not in arguments.allowed]
if arguments.allowed:
    allowed = ", ".join(arguments.allowed)
    lines.append(f"mask_layers: FAIL, {', '.join(outside)} outside {allowed}" if outside
                 else f"mask_layers: PASS, no mask outside {allowed}")
for side, path in ((0, arguments.before), (1, arguments.after)):
    if only[side]:
        lines.append(f"mask_layers: cells only in {path}: {', '.join(only[side])}")

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
try:
    with open(arguments.out, "w") as report:
        report.write(text)
except OSError as error:
    stop(f"cannot write {arguments.out}: {error}")
sys.exit(1 if outside else 0)
