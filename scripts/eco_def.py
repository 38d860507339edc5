import re
from collections import defaultdict

METAL_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
LEVEL = {name: index for index, name in enumerate(METAL_ORDER)}


class Failure(Exception):
    pass


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# LEF: layer widths, fixed vias and the masters' pin shapes, in database units
class Library:
    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def units(self, text):
        return int(round(float(text) * self.dbu))

    def read(self, path):
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                name = words[1]
                index += 1
                while index < len(lines) and not lines[index].split()[:2] == ["END", name]:
                    words = lines[index].split()
                    if len(words) >= 2 and words[0] == "WIDTH" and name not in self.width:
                        self.width[name] = self.units(words[1])
                    index += 1
            elif len(words) >= 2 and words[0].upper() == "VIA" and not lines[index].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (self.units(value) for value in words[1:5])
                        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 1
                self.vias[name] = shapes
            elif words[:1] == ["MACRO"] and not lines[index].startswith(" "):
                index = self.read_macro(lines, index, words[1])
            index += 1

    def read_macro(self, lines, index, name):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        pin = None
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                macro["size"] = (self.units(words[1]), self.units(words[3]))
            elif words[:1] == ["ORIGIN"]:
                macro["origin"] = (self.units(words[1]), self.units(words[2]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = []
            elif words[:1] == ["OBS"]:
                pin = None
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin is not None:
                x1, y1, x2, y2 = (self.units(value) for value in words[1:5])
                macro["pins"][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[:1] == ["POLYGON"] and pin is not None:
                raise Failure(f"LEF: polygon in pin {pin} of {name}, which is not read")
            index += 1
        self.macros[name] = macro
        return index


def orient_rect(rect, orient, width, height, x, y):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise Failure(f"unknown orientation {orient}")
        moved.append((point[0] + x, point[1] + y))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF text: sections by line, statements of COMPONENTS, PINS, VIAS and NETS
class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.dbu = 1000
        self.sections = {}
        for number, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            match = re.match(r"^(COMPONENTS|PINS|VIAS|NETS|SPECIALNETS|FILLS) (\d+) ;", line)
            if match:
                start = number
            match = re.match(r"^END (COMPONENTS|PINS|VIAS|NETS|SPECIALNETS|FILLS)$", line)
            if match:
                self.sections[match.group(1)] = (start, number)
        self.net_ranges = self.statements("NETS")
        self._components = None
        self._pins = None
        self._vias = None

    def statements(self, section):
        if section not in self.sections:
            return {}
        first, last = self.sections[section]
        ranges = {}
        start = None
        name = None
        for number in range(first + 1, last):
            line = self.lines[number]
            if line.startswith("    - "):
                name = line.split()[1]
                start = number
            if start is not None and line.rstrip().endswith(";"):
                ranges[name] = (start, number + 1)
                start = None
        return ranges

    def text(self, start, end):
        return " ".join(self.lines[start:end])

    @property
    def components(self):
        if self._components is None:
            self._components = {}
            for name, (start, end) in self.statements("COMPONENTS").items():
                words = self.text(start, end).split()
                master = words[2]
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        self._components[name] = (master, x, y, orient)
                        break
                else:
                    self._components[name] = (master, None, None, None)
        return self._components

    @property
    def vias(self):
        if self._vias is None:
            self._vias = {}
            for name, (start, end) in self.statements("VIAS").items():
                self._vias[name] = self.text(start, end)
        return self._vias

    def pin_shapes(self):
        if self._pins is None:
            self._pins = {}
            for name, (start, end) in self.statements("PINS").items():
                words = self.text(start, end).replace("(", " ").replace(")", " ").split()
                shapes = []
                layer_rects = []
                place = None
                for index, word in enumerate(words):
                    if word == "LAYER":
                        layer_rects.append((words[index + 1], tuple(int(value) for value in words[index + 2:index + 6])))
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                if place is None:
                    continue
                for layer, (x1, y1, x2, y2) in layer_rects:
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    moved = orient_rect(rect, place[2], 0, 0, place[0], place[1])
                    shapes.append((layer, moved))
                self._pins[name] = shapes
        return self._pins

    def net_pins(self, name):
        start, end = self.net_ranges[name]
        header = []
        for number in range(start, end):
            line = self.lines[number]
            if re.match(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)", line) or re.match(r"^\s*NEW ", line):
                break
            header.append(line)
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header))

    def net_routing_start(self, name):
        start, end = self.net_ranges[name]
        for number in range(start, end):
            if re.match(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", self.lines[number]):
                return number
        return None


def terminal_shapes(design, library, instance, pin):
    if instance == "PIN":
        shapes = design.pin_shapes().get(pin)
        if shapes is None:
            raise Failure(f"no placed block pin {pin}")
        return shapes
    if instance not in design.components:
        raise Failure(f"no component {instance}")
    master, x, y, orient = design.components[instance]
    if x is None:
        raise Failure(f"component {instance} is not placed")
    if master not in library.macros:
        raise Failure(f"no LEF view of {master}")
    macro = library.macros[master]
    if pin not in macro["pins"]:
        raise Failure(f"{master} has no pin {pin}")
    width, height = macro["size"]
    ox, oy = macro["origin"]
    shapes = []
    for layer, (x1, y1, x2, y2) in macro["pins"][pin]:
        rect = (x1 + ox, y1 + oy, x2 + ox, y2 + oy)
        shapes.append((layer, orient_rect(rect, orient, width, height, x, y)))
    return shapes


def generated_via(text):
    words = text.replace("(", " ").replace(")", " ").split()
    values = {}
    for index, word in enumerate(words):
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            values[word] = (int(words[index + 1]), int(words[index + 2]))
        elif word == "ENCLOSURE":
            values[word] = tuple(int(value) for value in words[index + 1:index + 5])
        elif word == "LAYERS":
            values[word] = tuple(words[index + 1:index + 4])
        elif word in ("ORIGIN", "OFFSET", "PATTERN", "RECT", "POLYGON"):
            raise Failure(f"generated via with {word}, which is not read: {text}")
    if not all(key in values for key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ENCLOSURE", "LAYERS")):
        raise Failure(f"via definition not read: {text}")
    cut_x, cut_y = values["CUTSIZE"]
    space_x, space_y = values["CUTSPACING"]
    rows, columns = values["ROWCOL"]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    bottom, cut, top = values["LAYERS"]
    return [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
            (cut, (-half_x, -half_y, half_x, half_y)),
            (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]


# One routed piece: a wire segment, a via or a patch, with its shapes by layer
class Piece:
    def __init__(self, kind, layer, line, shapes, points=None, via=None):
        self.kind = kind
        self.layer = layer
        self.line = line
        self.shapes = shapes
        self.points = points
        self.via = via

    def metal_shapes(self):
        return [(layer, rect) for layer, rect in self.shapes if layer.startswith("Metal") or layer.startswith("TopMetal")]

    def length(self):
        if self.kind != "wire":
            return 0
        (x1, y1), (x2, y2) = self.points
        return abs(x2 - x1) + abs(y2 - y1)

    def top_level(self):
        return max(LEVEL[layer] for layer, _ in self.shapes)


def via_shapes(design, library, name):
    if name in library.vias:
        return library.vias[name]
    if name in design.vias:
        return generated_via(design.vias[name])
    raise Failure(f"unknown via {name}")


def parse_element(design, library, text, line):
    # one path element as written by the layout tool: LAYER ( x y ) [( x y )] [VIA] [RECT ( ... )]
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return []
    layer = words[0]
    if layer not in LEVEL:
        raise Failure(f"line {line + 1}: unknown layer {layer}")
    index = 1
    points = []
    pieces = []
    current = None
    while index < len(words):
        word = words[index]
        if word == "(" and words[index + 1] != ")" and (index + 3 < len(words) and words[index + 3] == ")"):
            x = current[0] if words[index + 1] == "*" else int(words[index + 1])
            y = current[1] if words[index + 2] == "*" else int(words[index + 2])
            current = (x, y)
            points.append(current)
            index += 4
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            x, y = current
            rect = (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
            pieces.append(Piece("patch", layer, line, [(layer, rect)]))
            index += 7
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise Failure(f"line {line + 1}: path keyword {word} is not read")
        else:
            x, y = current
            shapes = [(via_layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                      for via_layer, r in via_shapes(design, library, word)]
            levels = sorted(LEVEL[via_layer] for via_layer, _ in shapes)
            via_layer = METAL_ORDER[levels[0] + 1] if levels else layer
            pieces.append(Piece("via", via_layer, line, shapes, points=[current], via=word))
            layer = METAL_ORDER[levels[-1]]
            index += 1
    half = library.width[words[0]] // 2
    for first, second in zip(points, points[1:]):
        x1, x2 = sorted((first[0], second[0]))
        y1, y2 = sorted((first[1], second[1]))
        rect = (x1 - half, y1 - half, x2 + half, y2 + half)
        pieces.append(Piece("wire", words[0], line, [(words[0], rect)], points=[first, second]))
    return pieces


def net_pieces(design, library, name):
    start, end = design.net_ranges[name]
    routing = design.net_routing_start(name)
    pieces = []
    if routing is None:
        return pieces
    for number in range(routing, end):
        text = design.lines[number].strip()
        if number == end - 1:
            text = text[:-1].strip() if text.endswith(";") else text
        text = re.sub(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD) ", "", text)
        text = re.sub(r"^NEW ", "", text)
        if text.startswith("+"):
            raise Failure(f"line {number + 1}: net {name} has a property after its routing: {text}")
        pieces.extend(parse_element(design, library, text, number))
    return pieces


# touches between pieces and terminals, through metal shapes on one layer
class Grid:
    def __init__(self, step=5000):
        self.step = step
        self.cells = defaultdict(list)

    def keys(self, rect):
        for gx in range(rect[0] // self.step, rect[2] // self.step + 1):
            for gy in range(rect[1] // self.step, rect[3] // self.step + 1):
                yield gx, gy

    def add(self, layer, rect, item):
        for key in self.keys(rect):
            self.cells[(layer,) + key].append((rect, item))

    def find(self, layer, rect):
        found = set()
        for key in self.keys(rect):
            for other, item in self.cells.get((layer,) + key, ()):
                if overlap(rect, other):
                    found.add(item)
        return found


def contacts(pieces):
    grid = Grid()
    for index, piece in enumerate(pieces):
        for layer, rect in piece.metal_shapes():
            grid.add(layer, rect, index)
    touching = [dict() for _ in pieces]
    for index, piece in enumerate(pieces):
        for layer, rect in piece.metal_shapes():
            for other in grid.find(layer, rect):
                if other == index:
                    continue
                for other_layer, other_rect in pieces[other].metal_shapes():
                    if other_layer == layer and overlap(rect, other_rect):
                        touching[index].setdefault(other, []).append((layer, intersection(rect, other_rect)))
    return touching


def touches_shapes(piece, shapes):
    for layer, rect in piece.metal_shapes():
        for other_layer, other in shapes:
            if other_layer == layer and overlap(rect, other):
                return True
    return False


def microns(value, dbu):
    return value / dbu


def escaped(name):
    # names as the DEF writes them, with bus brackets escaped
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("removed", "added") and len(words) == 4:
                changes.append((words[0], escaped(words[1]), escaped(words[2]), words[3]))
            elif words[0] == "new" and len(words) == 2:
                changes.append(("new", escaped(words[1]), None, None))
            else:
                raise Failure(f"{path}:{number}: line not read: {line.rstrip()}")
    if not changes:
        raise Failure(f"{path}: no change listed")
    return changes


def pin_groups(pieces, touching, kept, terminals):
    # terminals that the kept pieces join, as sorted lists of terminal names; a terminal joins
    # the pieces that touch its shapes, and two terminals may join through a piece between them
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[root(first)] = root(second)

    for index in kept:
        root(("piece", index))
        for other in touching[index]:
            if other in kept:
                join(("piece", index), ("piece", other))
    for name, shapes in terminals:
        root(("pin", name))
        for index in kept:
            if touches_shapes(pieces[index], shapes):
                join(("pin", name), ("piece", index))
    groups = {}
    for name, _ in terminals:
        groups.setdefault(root(("pin", name)), []).append(name)
    return sorted(sorted(group) for group in groups.values())
