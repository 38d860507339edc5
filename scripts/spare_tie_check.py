import argparse
import collections
import re
import sys

TIE_NET = re.compile(r"^eco_spare_(\d+)_(low|high)_(\d+)$")
TIE_CELL = re.compile(r"^eco_spare_(\d+)_tie_(\d+)$")
SPARE_CELL = re.compile(r"^eco_spare_(\d+)_")
TIE_OUTPUT = {"low": "L_LO", "high": "L_HI"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')
BUCKET = 10000


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.line = 0
        self.pending = collections.deque()

    def more(self):
        text = self.file.readline()
        if not text:
            return False
        self.line += 1
        for token in TOKEN.findall(text):
            if token.startswith("#"):
                break
            self.pending.append(token)
        return True

    def at_end(self):
        while not self.pending:
            if not self.more():
                return True
        return False

    def peek(self, index=0):
        while len(self.pending) <= index:
            if not self.more():
                raise Unreadable(f"{self.path}: ends inside a statement")
        return self.pending[index]

    def next(self):
        self.peek()
        return self.pending.popleft()

    def where(self):
        return f"{self.path} line {self.line}"

    def expect(self, word):
        token = self.next()
        if token != word:
            raise Unreadable(f"{self.where()}: '{word}' expected, '{token}' found")

    def number(self):
        token = self.next()
        try:
            return int(token)
        except ValueError:
            pass
        try:
            return float(token)
        except ValueError:
            raise Unreadable(f"{self.where()}: a number expected, '{token}' found") from None

    def skip_statement(self):
        while self.next() != ";":
            pass

    def skip_section(self, name):
        previous = None
        while True:
            token = self.next()
            if previous == "END" and token == name:
                return
            previous = token


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def um(value):
    return f"{value / UNITS:.3f}"


def box_text(box):
    return " ".join(um(value) for value in box)


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_box(box, x, y, orient):
    corners = [turn(box[0], box[1], orient), turn(box[2], box[3], orient)]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# routing layer widths and fixed vias of the technology LEF, in microns
def read_lef(path):
    tokens = Tokens(path)
    layers = {}
    order = []
    vias = {}
    while not tokens.at_end():
        word = tokens.next()
        keyword = word.upper()
        if keyword == "END":
            if tokens.next().upper() == "LIBRARY":
                break
            raise Unreadable(f"{tokens.where()}: END outside a block")
        if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_section(word)
            continue
        if keyword not in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            if word != ";":
                tokens.skip_statement()
            continue
        name = tokens.next()
        statements = [[]]
        previous = None
        while True:
            token = tokens.next()
            if previous == "END" and token == name:
                statements[-1].pop()
                break
            previous = token
            if token == ";":
                statements.append([])
            else:
                statements[-1].append(token)
        statements = [statement for statement in statements if statement]
        if keyword == "LAYER":
            layer = {"type": None, "width": None}
            for statement in statements:
                head = statement[0].upper()
                if head == "TYPE" and len(statement) == 2:
                    layer["type"] = statement[1].upper()
                elif head == "WIDTH" and len(statement) == 2:
                    layer["width"] = float(statement[1])
            layers[name] = layer
            order.append(name)
        elif keyword == "VIA":
            if statements and statements[0][0].upper() in ("DEFAULT", "GENERATED"):
                statements[0] = statements[0][1:]
            shapes = []
            problem = None
            current = None
            for statement in statements:
                if not statement:
                    continue
                head = statement[0].upper()
                if head == "LAYER":
                    current = statement[1]
                elif head == "RECT":
                    values = statement[3:] if statement[1].upper() == "MASK" else statement[1:]
                    if current is None or len(values) != 4:
                        problem = f"RECT {' '.join(statement[1:])} unread"
                        continue
                    x0, y0, x1, y1 = (float(value) for value in values)
                    shapes.append((current, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif head in ("POLYGON", "VIARULE", "CUTSIZE", "LAYERS", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                    problem = f"{head} is not read"
            vias[name] = {"shapes": shapes, "problem": problem, "units": "micron"}
    if not layers:
        raise Unreadable(f"{path}: no layer")
    return layers, order, vias


class Design:
    def __init__(self, lef_path, def_path):
        self.layers, self.order, self.vias = read_lef(lef_path)
        self.def_path = def_path
        self.units = None
        self.nets = {}
        self.wire_counts = collections.Counter()

    # a via's shapes in database units about its origin, and its lower and upper routing layers
    def via(self, name, tokens):
        via = self.vias.get(name)
        if via is None:
            raise Unreadable(f"{tokens.where()}: via {name} is defined neither in the LEF nor in the DEF")
        if via["problem"]:
            raise Unreadable(f"{tokens.where()}: via {name}: {via['problem']}")
        if via["units"] == "micron":
            via["shapes"] = [
                (layer, tuple(round(value * self.units) for value in box)) for layer, box in via["shapes"]
            ]
            via["units"] = "database"
        if "metals" not in via:
            metals = sorted(
                {layer for layer, box in via["shapes"] if self.routing(layer)}, key=self.order.index
            )
            if len(metals) != 2:
                raise Unreadable(f"{tokens.where()}: via {name} joins {len(metals)} routing layers, not two")
            via["metals"] = metals
        return via

    def routing(self, layer):
        return layer in self.layers and self.layers[layer]["type"] == "ROUTING"

    def width(self, layer, tokens):
        if not self.routing(layer):
            raise Unreadable(f"{tokens.where()}: {layer} is no routing layer of the LEF")
        width = self.layers[layer]["width"]
        if width is None:
            raise Unreadable(f"{tokens.where()}: the LEF gives {layer} no width")
        return round(width * self.units)

    def read(self):
        tokens = Tokens(self.def_path)
        sections = {
            "PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS",
        }
        statements = {
            "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "DIEAREA", "ROW", "TRACKS",
            "GCELLGRID", "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE",
        }
        seen = set()
        while True:
            if tokens.at_end():
                raise Unreadable(f"{self.def_path}: no END DESIGN")
            word = tokens.next()
            if word == "END":
                tokens.expect("DESIGN")
                break
            if word == "UNITS":
                tokens.expect("DISTANCE")
                tokens.expect("MICRONS")
                self.units = tokens.number()
                tokens.expect(";")
            elif word in statements:
                tokens.skip_statement()
            elif word in sections:
                tokens.skip_section(word)
            elif word == "BEGINEXT":
                while tokens.next() != "ENDEXT":
                    pass
            elif word in ("VIAS", "SPECIALNETS", "NETS"):
                if self.units is None:
                    raise Unreadable(f"{tokens.where()}: {word} before UNITS")
                tokens.number()
                tokens.expect(";")
                getattr(self, "read_" + word.lower())(tokens)
            else:
                raise Unreadable(f"{tokens.where()}: unparsed statement '{word}'")
            seen.add(word)
        if "NETS" not in seen:
            raise Unreadable(f"{self.def_path}: no NETS section")

    def read_vias(self, tokens):
        while True:
            word = tokens.next()
            if word == "END":
                tokens.expect("VIAS")
                return
            if word != "-":
                raise Unreadable(f"{tokens.where()}: unparsed via entry '{word}'")
            name = tokens.next()
            fields = {}
            shapes = []
            word = tokens.next()
            while word != ";":
                if word != "+":
                    raise Unreadable(f"{tokens.where()}: via {name}: '{word}' unparsed")
                key = tokens.next()
                if key == "RECT":
                    layer = tokens.next()
                    if tokens.peek() == "+":
                        raise Unreadable(f"{tokens.where()}: via {name}: masked RECT unparsed")
                    points = [self.point(tokens) for _ in range(2)]
                    shapes.append((layer, self.box(points)))
                elif key in ("VIARULE", "PATTERN"):
                    fields[key] = tokens.next()
                elif key == "LAYERS":
                    fields[key] = [tokens.next() for _ in range(3)]
                elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                    fields[key] = [tokens.number() for _ in range(2)]
                elif key in ("ENCLOSURE", "OFFSET"):
                    fields[key] = [tokens.number() for _ in range(4)]
                else:
                    raise Unreadable(f"{tokens.where()}: via {name}: '+ {key}' unparsed")
                word = tokens.next()
            if "VIARULE" in fields:
                shapes = self.generated(name, fields, tokens)
            if not shapes:
                raise Unreadable(f"{tokens.where()}: via {name} has no shape")
            self.vias[name] = {"shapes": shapes, "problem": None, "units": "database"}

    # a via from a generate rule: a centred array of cuts with its two enclosures
    def generated(self, name, fields, tokens):
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in fields:
                raise Unreadable(f"{tokens.where()}: via {name} lacks {key}")
        if "PATTERN" in fields:
            raise Unreadable(f"{tokens.where()}: via {name}: a cut pattern is not read")
        cut_width, cut_height = fields["CUTSIZE"]
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = fields["CUTSPACING"]
        rows, columns = fields.get("ROWCOL", [1, 1])
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = origin_x - width / 2 + column * (cut_width + space_x)
                y = origin_y - height / 2 + row * (cut_height + space_y)
                shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
        for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offset[0], offset[1]),
            (top, top_x, top_y, offset[2], offset[3]),
        ):
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes.append(
                (layer, (x - width / 2 - enclosure_x, y - height / 2 - enclosure_y,
                         x + width / 2 + enclosure_x, y + height / 2 + enclosure_y))
            )
        return shapes

    def point(self, tokens, previous=None):
        tokens.expect("(")
        values = []
        while tokens.peek() != ")":
            token = tokens.next()
            if token == "*":
                if previous is None or len(values) > 1:
                    raise Unreadable(f"{tokens.where()}: '*' without a point before it")
                values.append(previous[len(values)])
            else:
                try:
                    values.append(int(token))
                except ValueError:
                    raise Unreadable(f"{tokens.where()}: '{token}' in a point") from None
        tokens.next()
        if len(values) not in (2, 3):
            raise Unreadable(f"{tokens.where()}: a point of {len(values)} values")
        return values

    @staticmethod
    def box(points):
        (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def read_connections(self, tokens):
        name = tokens.next()
        pins = []
        while tokens.peek() == "(":
            tokens.next()
            instance = tokens.next()
            pin = tokens.next()
            word = tokens.next()
            if word == "+":
                tokens.next()
                word = tokens.next()
            if word != ")":
                raise Unreadable(f"{tokens.where()}: net {name}: connection ends in '{word}'")
            pins.append((instance, pin))
        return name, pins

    def tie_net(self, name, pins):
        return bool(TIE_NET.match(name)) or any(TIE_CELL.match(instance) for instance, pin in pins)

    def net(self, name, pins, tokens):
        net = self.nets.setdefault(name, {"pins": None, "elements": []})
        if pins:
            if net["pins"] is not None and net["pins"] != pins:
                raise Unreadable(f"{tokens.where()}: net {name} is listed twice with other pins")
            net["pins"] = pins
        return net

    # A tie net's wiring is every wire segment of the net, with its width and end extensions, every
    # via with the shapes of all its layers, and every patch, in NETS and SPECIALNETS alike. Tie
    # nets are those named as such and any other that a spare tie drives.
    def read_nets(self, tokens):
        while True:
            word = tokens.next()
            if word == "END":
                tokens.expect("NETS")
                return
            if word != "-":
                raise Unreadable(f"{tokens.where()}: unparsed net entry '{word}'")
            name, pins = self.read_connections(tokens)
            if not self.tie_net(name, pins):
                tokens.skip_statement()
                continue
            net = self.net(name, pins, tokens)
            word = tokens.next()
            while word != ";":
                if word != "+":
                    raise Unreadable(f"{tokens.where()}: net {name}: '{word}' unparsed")
                key = tokens.next()
                if key in ("ROUTED", "FIXED", "COVER"):
                    word = self.regular_wiring(net, name, tokens)
                    continue
                if key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK"):
                    tokens.next()
                elif key == "PROPERTY":
                    while tokens.peek() not in ("+", ";"):
                        tokens.next()
                elif key != "FIXEDBUMP":
                    raise Unreadable(f"{tokens.where()}: net {name}: '+ {key}' is not read")
                word = tokens.next()


    # Regular wiring: each segment has the layer's width and, unless a point gives its own, an
    # extension of half that width past each end.
    def regular_wiring(self, net, name, tokens):
        while True:
            layer = tokens.next()
            width = self.width(layer, tokens)
            previous = None
            while True:
                word = tokens.peek()
                if word == "TAPER":
                    tokens.next()
                elif word in ("TAPERRULE", "MASK"):
                    tokens.next()
                    tokens.next()
                elif word in ("STYLE", "VIRTUAL"):
                    raise Unreadable(f"{tokens.where()}: net {name}: {word} wiring is not read")
                elif word == "(":
                    point = self.point(tokens, previous)
                    if previous is not None:
                        net["elements"].append(self.segment(layer, width, width / 2, previous, point, tokens, name))
                    previous = point
                elif word == "RECT":
                    tokens.next()
                    if previous is None:
                        raise Unreadable(f"{tokens.where()}: net {name}: RECT before a point")
                    tokens.expect("(")
                    offsets = [tokens.number() for _ in range(4)]
                    tokens.expect(")")
                    x, y = previous[:2]
                    box = (x + min(offsets[0], offsets[2]), y + min(offsets[1], offsets[3]),
                           x + max(offsets[0], offsets[2]), y + max(offsets[1], offsets[3]))
                    net["elements"].append({"kind": "patch", "shapes": [(layer, box)]})
                    self.wire_counts["patches"] += 1
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    tokens.next()
                    if previous is None:
                        raise Unreadable(f"{tokens.where()}: net {name}: via {word} before a point")
                    orient = tokens.next() if tokens.peek() in ORIENTS else "N"
                    layer = self.place_via(net, word, orient, previous, layer, tokens)
                    width = self.width(layer, tokens)
            word = tokens.next()
            if word != "NEW":
                return word

    def segment(self, layer, width, extension, start, end, tokens, name):
        if start[0] != end[0] and start[1] != end[1]:
            raise Unreadable(f"{tokens.where()}: net {name}: a diagonal segment")
        half = width / 2
        first, second = sorted([start, end])
        extension_first = first[2] if len(first) == 3 else extension
        extension_second = second[2] if len(second) == 3 else extension
        if first[1] == second[1]:
            box = (first[0] - extension_first, first[1] - half, second[0] + extension_second, first[1] + half)
        else:
            box = (first[0] - half, first[1] - extension_first, first[0] + half, second[1] + extension_second)
        self.wire_counts["segments"] += 1
        return {"kind": "wire", "shapes": [(layer, box)]}

    def place_via(self, net, via_name, orient, point, layer, tokens):
        via = self.via(via_name, tokens)
        x, y = point[:2]
        shapes = [(shape_layer, place_box(box, x, y, orient)) for shape_layer, box in via["shapes"]]
        net["elements"].append({"kind": "via", "name": via_name, "shapes": shapes})
        self.wire_counts["vias"] += 1
        lower, upper = via["metals"]
        if layer == lower:
            return upper
        if layer == upper:
            return lower
        raise Unreadable(f"{tokens.where()}: via {via_name} does not reach {layer}")

    def read_specialnets(self, tokens):
        while True:
            word = tokens.next()
            if word == "END":
                tokens.expect("SPECIALNETS")
                return
            if word != "-":
                raise Unreadable(f"{tokens.where()}: unparsed special net entry '{word}'")
            name, pins = self.read_connections(tokens)
            if not self.tie_net(name, pins):
                tokens.skip_statement()
                continue
            net = self.net(name, pins, tokens)
            word = tokens.next()
            while word != ";":
                if word != "+":
                    raise Unreadable(f"{tokens.where()}: special net {name}: '{word}' unparsed")
                key = tokens.next()
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        tokens.next()
                    word = self.special_wiring(net, name, tokens)
                    continue
                if key == "RECT":
                    layer = tokens.next()
                    if tokens.peek() == "+":
                        tokens.next()
                        tokens.next()
                        tokens.next()
                    box = self.box([self.point(tokens) for _ in range(2)])
                    net["elements"].append({"kind": "patch", "shapes": [(layer, box)]})
                    self.wire_counts["patches"] += 1
                elif key == "VIA":
                    via_name = tokens.next()
                    orient = tokens.next() if tokens.peek() in ORIENTS else "N"
                    lower = self.via(via_name, tokens)["metals"][0]
                    while tokens.peek() == "(":
                        self.place_via(net, via_name, orient, self.point(tokens), lower, tokens)
                elif key in ("USE", "SOURCE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
                    tokens.next()
                elif key == "PROPERTY":
                    while tokens.peek() not in ("+", ";"):
                        tokens.next()
                elif key != "FIXEDBUMP":
                    raise Unreadable(f"{tokens.where()}: special net {name}: '+ {key}' is not read")
                word = tokens.next()

    # Special wiring gives its own width, and its segments end flush at their end points, as the
    # layout database reads them.
    def special_wiring(self, net, name, tokens):
        while True:
            layer = tokens.next()
            if not self.routing(layer):
                raise Unreadable(f"{tokens.where()}: special net {name}: {layer} is no routing layer")
            width = tokens.number()
            while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
                tokens.next()
                if tokens.next() == "STYLE":
                    raise Unreadable(f"{tokens.where()}: special net {name}: wire styles are not read")
                tokens.next()
            previous = None
            while True:
                word = tokens.peek()
                if word == "(":
                    point = self.point(tokens, previous)
                    if previous is not None:
                        net["elements"].append(self.segment(layer, width, 0, previous, point, tokens, name))
                    previous = point
                elif word == "MASK":
                    tokens.next()
                    tokens.next()
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    tokens.next()
                    if previous is None:
                        raise Unreadable(f"{tokens.where()}: special net {name}: via {word} before a point")
                    orient = tokens.next() if tokens.peek() in ORIENTS else "N"
                    places = [previous[:2]]
                    if tokens.peek() == "DO":
                        tokens.next()
                        columns = tokens.number()
                        tokens.expect("BY")
                        rows = tokens.number()
                        if columns < 1 or rows < 1:
                            raise Unreadable(f"{tokens.where()}: special net {name}: an empty via array")
                        tokens.expect("STEP")
                        step_x = tokens.number()
                        step_y = tokens.number()
                        places = [
                            (previous[0] + column * step_x, previous[1] + row * step_y)
                            for column in range(columns)
                            for row in range(rows)
                        ]
                    for place in places:
                        next_layer = self.place_via(net, word, orient, place, layer, tokens)
                    layer = next_layer
            word = tokens.next()
            if word != "NEW":
                return word


# pin shapes of the spare cells from the layout database, in its units
def read_pins(path, units):
    pins = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split() != ["units", str(units)]:
        raise Unreadable(f"{path}: the first line is not 'units {units}', the DEF's units")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) == 5 and fields[4] == "-":
            instance, pin, direction, net, layer = fields
            pins.setdefault((instance, pin), {"direction": direction, "net": net, "shapes": []})
            continue
        if len(fields) != 9:
            raise Unreadable(f"{path} line {number}: unparsed: {line}")
        instance, pin, direction, net, layer = fields[:5]
        try:
            box = tuple(int(value) for value in fields[5:])
        except ValueError:
            raise Unreadable(f"{path} line {number}: unparsed: {line}") from None
        entry = pins.setdefault((instance, pin), {"direction": direction, "net": net, "shapes": []})
        if (entry["direction"], entry["net"]) != (direction, net):
            raise Unreadable(f"{path} line {number}: {instance}/{pin} changes its direction or net")
        entry["shapes"].append((layer, box))
    if not pins:
        raise Unreadable(f"{path}: no pin")
    return pins


def components(count, adjacency, removed):
    label = [-1] * count
    for start in range(count):
        if start == removed or label[start] >= 0:
            continue
        label[start] = start
        stack = [start]
        while stack:
            node = stack.pop()
            for other in adjacency[node]:
                if other != removed and label[other] < 0:
                    label[other] = start
                    stack.append(other)
    return label


def plan_overlap(element, shapes):
    return any(overlap(box, pin_box) for layer, box in element["shapes"] for pin_layer, pin_box in shapes)


# The stub of a tied pin is the chain of its net's wiring from the pin up to the first point where
# the net branches or another pin joins. It is found by cuts: a piece of wiring (a wire segment,
# a via or a patch) is on the stub when cutting it alone separates this pin, and no other pin, from
# the rest of the net and leaves the rest connected. The stub is the outermost such piece with all
# that hangs below it. A pin without one is not a leaf of the routed tree. The end of the stub is
# the part that stands on the pin: its pieces reached from the pin through pieces that overlap the
# pin in plan.
def stubs(name, net, pins):
    elements = net["elements"]
    members = list(net["pins"])
    count = len(elements) + len(members)
    shapes = [element["shapes"] for element in elements] + [pins[pin]["shapes"] for pin in members]
    adjacency = [[] for _ in range(count)]
    by_layer = collections.defaultdict(list)
    for node, node_shapes in enumerate(shapes):
        for layer, box in node_shapes:
            by_layer[layer].append((node, box))
    for layer, entries in by_layer.items():
        entries.sort(key=lambda entry: entry[1][0])
        for index, (node, box) in enumerate(entries):
            for other, other_box in entries[index + 1:]:
                if other_box[0] > box[2]:
                    break
                if other != node and touch(box, other_box) and other not in adjacency[node]:
                    adjacency[node].append(other)
                    adjacency[other].append(node)

    pin_nodes = {pin: len(elements) + index for index, pin in enumerate(members)}
    value = TIE_NET.match(name).group(2) if TIE_NET.match(name) else None
    drivers = [pin for pin in members if TIE_CELL.match(pin[0]) and pin[1] in TIE_OUTPUT.values()]
    results = {"failures": [], "stubs": {}, "ends": {}, "reasons": {}}
    if len(drivers) != 1 or (value and drivers[0][1] != TIE_OUTPUT[value]):
        results["failures"].append(f"net {name} has {len(drivers)} tie outputs where one {value or ''} tie is expected")
        return results
    driver = drivers[0]
    if not elements:
        results["failures"].append(f"net {name} has no wiring in the DEF")
        return results
    base = components(count, adjacency, None)
    reached = [pin for pin in members if base[pin_nodes[pin]] == base[pin_nodes[driver]]]
    loads = [pin for pin in members if pin != driver]
    for pin in loads:
        if pin not in reached:
            results["reasons"][pin] = "its wiring does not reach the tie"

    best = {}
    for element in range(len(elements)):
        label = components(count, adjacency, element)
        for pin in loads:
            if pin not in reached:
                continue
            own = label[pin_nodes[pin]]
            others = [label[pin_nodes[other]] for other in reached if other != pin]
            if own in others or len(set(others)) != 1:
                continue
            size = sum(1 for node in range(len(elements)) if label[node] == own)
            if pin not in best or size > best[pin][0]:
                best[pin] = (size, element, label)

    for pin in loads:
        if pin not in reached:
            continue
        if pin not in best:
            node = pin_nodes[pin]
            touching = [other for other in adjacency[node] if other < len(elements)]
            joined = [member for member, other in pin_nodes.items() if other != node and any(
                other in adjacency[piece] for piece in touching)]
            if joined:
                reason = "its first wiring also touches " + ", ".join(f"{a}/{b}" for a, b in sorted(joined))
            elif len(touching) > 1:
                reason = f"the net runs through the pin ({len(touching)} pieces of wiring touch it)"
            else:
                reason = "its wiring closes a loop, so no single cut frees it"
            results["reasons"][pin] = reason
            continue
        size, element, label = best[pin]
        own = label[pin_nodes[pin]]
        stub = {node for node in range(len(elements)) if label[node] == own} | {element}
        results["stubs"][pin] = stub
        end = set()
        stack = [pin_nodes[pin]]
        while stack:
            node = stack.pop()
            for other in adjacency[node]:
                if other in stub and other not in end and plan_overlap(elements[other], pins[pin]["shapes"]):
                    end.add(other)
                    stack.append(other)
        results["ends"][pin] = end
    return results


def main():
    parser = argparse.ArgumentParser(description="spare tie layout on the routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("pin_file")
    args = parser.parse_args()
    global UNITS
    print(f"routed DEF {args.def_file}")
    print(f"technology LEF {args.lef_file}")
    print(f"spare pin shapes {args.pin_file}")
    try:
        design = Design(args.lef_file, args.def_file)
        design.read()
        UNITS = design.units
        pins = read_pins(args.pin_file, design.units)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL {error}")
        print("spare_tie_check: FAIL, the inputs could not be read")
        return 1
    return check(design, pins)


def check(design, pins):
    failures = []

    def fail(text):
        failures.append(text)

    # The spare input pins are every input pin of every spare cell, tied or not, the diode's too.
    spare_inputs = {pin: entry for pin, entry in pins.items() if entry["direction"] == "INPUT" and SPARE_CELL.match(pin[0])}
    for pin, entry in sorted(pins.items()):
        if not entry["shapes"]:
            fail(f"{pin[0]}/{pin[1]} has no pin shape in the database")
    if not spare_inputs:
        fail("the pin file holds no spare input pin")

    nets = design.nets
    if not nets:
        fail("the DEF holds no tie net")
    for name, net in sorted(nets.items()):
        if net["pins"] is None:
            fail(f"net {name} has wiring but no connections in the DEF")
            net["pins"] = []
        if not TIE_NET.match(name):
            fail(f"net {name} is driven by a spare tie but is not named as a tie net")
        for pin in net["pins"]:
            if pin not in pins:
                fail(f"{pin[0]}/{pin[1]} on {name} is missing from the pin file")
            elif pins[pin]["net"] != name:
                fail(f"{pin[0]}/{pin[1]} is on {name} in the DEF but on {pins[pin]['net']} in the database")
            elif not TIE_CELL.match(pin[0]) and pin not in spare_inputs:
                fail(f"{name} drives {pin[0]}/{pin[1]}, which is no spare input")
    for pin, entry in sorted(pins.items()):
        if TIE_NET.match(entry["net"]) and entry["net"] not in nets:
            fail(f"{pin[0]}/{pin[1]} is on {entry['net']} in the database, which the DEF lacks")
    print(f"tie nets {len(nets)}: {design.wire_counts['segments']} wire segments, {design.wire_counts['vias']} vias, "
          f"{design.wire_counts['patches']} patches")

    tied = {}
    own_stub = {}
    ends = {}
    reasons = {}
    usable = {pin for pin, entry in pins.items() if entry["shapes"]}
    for name, net in sorted(nets.items()):
        if any(pin not in usable for pin in net["pins"]):
            for pin in net["pins"]:
                if pin in spare_inputs:
                    tied[pin] = name
                    reasons[pin] = "the net's pins could not all be read"
            continue
        results = stubs(name, net, pins)
        for text in results["failures"]:
            fail(text)
        for pin in net["pins"]:
            if pin in spare_inputs:
                tied[pin] = name
        for pin, stub in results["stubs"].items():
            own_stub[pin] = stub
            ends[(name, pin)] = results["ends"][pin]
        reasons.update(results["reasons"])
        if results["failures"]:
            for pin in net["pins"]:
                if pin in spare_inputs and pin not in own_stub:
                    reasons.setdefault(pin, "its net could not be traced")
    if nets and not tied:
        fail("no spare input pin is on a tie net")

    # A crossing is a shape of any tie net, on any layer, that overlaps a spare input pin's shape in
    # plan with a positive area. Only the end of the pin's own stub may do so.
    grid = collections.defaultdict(list)
    for pin, entry in spare_inputs.items():
        for layer, box in entry["shapes"]:
            for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    grid[(column, row)].append((pin, box))
    crossings = []
    for name, net in sorted(nets.items()):
        for index, element in enumerate(net["elements"]):
            for layer, box in element["shapes"]:
                hit = set()
                for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                    for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                        for pin, pin_box in grid.get((column, row), ()):
                            if pin not in hit and overlap(box, pin_box):
                                hit.add(pin)
                for pin in sorted(hit):
                    if tied.get(pin) == name and index in ends.get((name, pin), ()):
                        continue
                    crossings.append((name, layer, box, pin, element["kind"]))

    clusters = collections.defaultdict(lambda: {"nets": 0, "tied": 0, "stub": 0, "crossings": 0, "crossed": set()})
    for name in nets:
        match = TIE_NET.match(name)
        if match:
            clusters[int(match.group(1))]["nets"] += 1
    for pin, name in tied.items():
        cluster = clusters[int(SPARE_CELL.match(pin[0]).group(1))]
        cluster["tied"] += 1
        if pin in own_stub:
            cluster["stub"] += 1
    for name, layer, box, pin, kind in crossings:
        cluster = clusters[int(SPARE_CELL.match(pin[0]).group(1))]
        cluster["crossings"] += 1
        cluster["crossed"].add(pin)
    for pin in spare_inputs:
        clusters[int(SPARE_CELL.match(pin[0]).group(1))]

    print()
    print(f"{'cluster':>7} {'tie nets':>8} {'tied pins':>9} {'own stub':>8} {'no stub':>7} {'crossings':>9} {'pins crossed':>12}")
    total = collections.Counter()
    for index in sorted(clusters):
        cluster = clusters[index]
        row = [cluster["nets"], cluster["tied"], cluster["stub"], cluster["tied"] - cluster["stub"],
               cluster["crossings"], len(cluster["crossed"])]
        for key, number in zip(("nets", "tied", "stub", "lacking", "crossings", "crossed"), row):
            total[key] += number
        print(f"{index:>7} {row[0]:>8} {row[1]:>9} {row[2]:>8} {row[3]:>7} {row[4]:>9} {row[5]:>12}")
    print(f"{'total':>7} {total['nets']:>8} {total['tied']:>9} {total['stub']:>8} {total['lacking']:>7} "
          f"{total['crossings']:>9} {total['crossed']:>12}")
    print(f"spare input pins {len(spare_inputs)}, of which tied {len(tied)}, in {len(clusters)} clusters")

    if crossings:
        print()
        print("crossings: net, layer, shape (x0 y0 x1 y1, um), piece of wiring, pin crossed")
        for name, layer, box, pin, kind in sorted(crossings, key=lambda entry: (entry[3], entry[0], entry[1], entry[2])):
            print(f"  {name} {layer} {box_text(box)} {kind} {pin[0]}/{pin[1]}")

    print()
    for text in failures:
        print(f"FAIL {text}")
    lacking = sorted(pin for pin in tied if pin not in own_stub)
    for pin in lacking:
        print(f"FAIL {pin[0]}/{pin[1]} on {tied[pin]} has no stub of its own: {reasons.get(pin, 'no cut frees it alone')}")
    crossed = collections.defaultdict(collections.Counter)
    for name, layer, box, pin, kind in crossings:
        crossed[pin][name] += 1
    for pin in sorted(crossed):
        nets_over = ", ".join(f"{count} of {name}" for name, count in sorted(crossed[pin].items()))
        print(f"FAIL {pin[0]}/{pin[1]} is crossed by tie net shapes ({nets_over})")

    if failures or lacking or crossings or not tied:
        print(f"spare_tie_check: FAIL, {len(lacking)} of {len(tied)} tied pins without a stub of their own, "
              f"{len(crossings)} crossings over {len(crossed)} spare input pins, {len(failures)} other failures")
        return 1
    print(f"spare_tie_check: pass, {len(tied)} tied pins in {len(clusters)} clusters, each with a stub of its own, "
          f"no crossing of {len(spare_inputs)} spare input pins")
    return 0


UNITS = 1000

if __name__ == "__main__":
    sys.exit(main())
