# klayout -zz -rd boxes=FILE -rd image=PNG -rd width=PIXELS -r scripts/draw_boxes.py
# Each line of FILE is "box COLOUR X0 Y0 X1 Y1", "frame COLOUR X0 Y0 X1 Y1" or "text COLOUR X Y WORDS",
# in microns, with COLOUR as #rrggbb; later lines are drawn over earlier ones.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
texts = []
extent = pya.DBox()


def layer_for(kind, colour):
    key = (kind, colour)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


with open(boxes) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        kind, colour = words[0], words[1]
        if kind in ("box", "frame") and len(words) == 6:
            box = pya.DBox(*[float(word) for word in words[2:6]])
            top.shapes(layer_for(kind, colour)).insert(box)
            extent += box
        elif kind == "text" and len(words) >= 5:
            where = pya.DTrans(float(words[2]), float(words[3]))
            texts.append((layer_for(kind, colour), " ".join(words[4:]), where))
        else:
            raise RuntimeError(f"{boxes}:{number}: cannot read '{line.strip()}'")

if extent.empty():
    raise RuntimeError(f"{boxes}: nothing to draw")
for layer, words, where in texts:
    text = pya.DText(words, where)
    text.size = extent.width() / 60
    text.font = 2
    top.shapes(layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for (kind, colour), layer in sorted(layers.items(), key=lambda item: item[1]):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.frame_color = int(colour.lstrip("#"), 16)
    properties.fill_color = int(colour.lstrip("#"), 16)
    properties.dither_pattern = 1 if kind == "frame" else 0
    properties.width = 2 if kind == "frame" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
pixels = int(width)
height = round(pixels * extent.height() / extent.width())
view.zoom_box(extent.enlarged(extent.width() * 0.01, extent.width() * 0.01))
view.save_image(image, pixels, height)
