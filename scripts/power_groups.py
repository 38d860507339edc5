import argparse
import json
import math
import os
import re
import sys

# output pins of the kit's standard cells and SRAM macros; every other pin is an input
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
CLOCK_PORTS = ("clk", "hclk")

SRAM = re.compile(r"RM_IHPSG13_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")
COLUMN = re.compile(r"gen_column\[\d+\]\.u_column\.")
BIN_FLOP = re.compile(r"gen_column\[\d+\]\.u_column\.bin_count\[")
SPARE = re.compile(r"eco_spare_\d+_")

GROUPS = [
    ("bins", "bin flops"),
    ("column_gates", "column and bin clock gates, their trees"),
    ("registers", "other registers, latches and clock gates"),
    ("clock_tree", "clock trees of clk and hclk"),
    ("logic", "logic, ties, buffers, antennas, fillers"),
    ("sram", "SRAM macros"),
    ("spares", "spare cells and their ties"),
]

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<mark>[()\[\]{},;.:=])",
    re.S,
)


class Failure(Exception):
    pass


def tokens(text, path):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind:
            yield kind, found.group(kind), position


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        try:
            with open(path) as netlist:
                text = netlist.read()
        except OSError as error:
            raise Failure(f"cannot read the netlist: {error}")
        self.text = text
        self.stream = list(tokens(text, path))
        self.index = 0
        self.parse()
        self.connect()

    def fail(self, message):
        position = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 0
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.stream[self.index][:2] if self.index < len(self.stream) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.stream):
            self.fail("unexpected end of the netlist")
        kind, value, _ = self.stream[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found {value!r}")
        return int(value)

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"unparsed statement at {value!r}")
        if self.index != len(self.stream):
            self.fail("text after endmodule")
        if not self.cells:
            raise Failure(f"{self.path}: no instances")

    def declaration(self):
        _, direction = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            if bounds:
                self.ranges[name] = bounds
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"constant {value!r} without a width")
            width = value.split("'")[0]
            return [f"constant {value}"] * int(width or 1)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell = self.identifier()
        name = self.identifier()
        name = name.lstrip("\\")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def net(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise Failure(f"{self.path}: assignments loop through {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def connect(self):
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.drivers.setdefault(self.net(bit), []).append((None, bit))
                else:
                    self.loads.setdefault(self.net(bit), []).append((None, bit))
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for position, bit in enumerate(nets):
                    if bit.startswith("constant"):
                        continue
                    end = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]")
                    table = self.drivers if pin in OUTPUT_PINS else self.loads
                    table.setdefault(self.net(bit), []).append(end)
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise Failure(f"{self.path}: net {net} has {len(drivers)} drivers: {drivers[:3]}")
        for net in self.loads:
            if net not in self.drivers:
                raise Failure(f"{self.path}: net {net} has loads but no driver: {self.loads[net][:3]}")

    def output(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return self.net(nets[0]) if len(nets) == 1 else None


def trace_clocks(netlist):
    column_tree = set()
    clock_tree = set()
    reached = set()
    visited = set()
    pending = []
    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input":
            raise Failure(f"{netlist.path}: no input port {port}")
        pending.append((port, False))
    while pending:
        net, under_column_gate = pending.pop()
        if net in visited:
            raise Failure(f"clock net {net} is reached twice")
        visited.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                raise Failure(f"clock net {net} reaches the output port {pin}")
            cell = netlist.cells[name]
            if BUFFER.match(cell):
                (column_tree if under_column_gate else clock_tree).add(name)
                output = netlist.output(name, "X" if "buf" in cell else "Y")
                if output is None:
                    raise Failure(f"clock buffer {name} drives nothing")
                pending.append((output, under_column_gate))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                reached.add(name)
                output = netlist.output(name, "GCLK")
                if output is None:
                    raise Failure(f"clock gate {name} drives nothing")
                pending.append((output, under_column_gate or bool(COLUMN.match(name))))
            elif (SEQUENTIAL.match(cell) or SRAM.match(cell)) and pin in CLOCK_PINS:
                reached.add(name)
            elif cell == "sg13g2_antennanp":
                pass
            else:
                raise Failure(f"clock net {net} reaches pin {pin} of {name} ({cell})")
    return column_tree, clock_tree, reached


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n")
            if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{path}:1: unexpected header: {header!r}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Failure(f"{path}:{number}: expected 6 fields, found {len(fields)}: {line.strip()!r}")
                name, cell = fields[:2]
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed power figure: {line.strip()!r}")
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise Failure(f"{path}:{number}: power figure not finite: {line.strip()!r}")
                if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                    raise Failure(f"{path}:{number}: the parts do not add up to total_w")
                if name in rows:
                    raise Failure(f"{path}:{number}: instance {name} appears twice")
                rows[name] = (cell, internal, switching, leakage, total)
    except OSError as error:
        raise Failure(f"cannot read the power table: {error}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def group_of(name, cell, column_tree, clock_tree):
    if SRAM.match(cell):
        return "sram"
    if SPARE.match(name):
        return "spares"
    if CLOCK_GATE.match(cell):
        return "column_gates" if COLUMN.match(name) else "registers"
    if SEQUENTIAL.match(cell):
        return "bins" if BIN_FLOP.match(name) else "registers"
    if name in column_tree:
        return "column_gates"
    if name in clock_tree:
        return "clock_tree"
    return "logic"


def compare(netlist, rows):
    # a netlist may leave out the fill and decap cells, which have no signal pins
    missing = sorted(name for name in set(rows) - set(netlist.cells) if not PHYSICAL.match(rows[name][0]))
    extra = sorted(set(netlist.cells) - set(rows))
    if missing:
        raise Failure(f"{len(missing)} instances of the table are not in the netlist, such as {missing[:3]}")
    if extra:
        raise Failure(f"{len(extra)} instances of the netlist are not in the table, such as {extra[:3]}")
    for name, (cell, *_) in rows.items():
        if name in netlist.cells and netlist.cells[name] != cell:
            raise Failure(f"instance {name} is {cell} in the table and {netlist.cells[name]} in the netlist")


def report(arguments):
    netlist = Netlist(arguments.netlist)
    rows = read_table(arguments.table)
    compare(netlist, rows)
    column_tree, clock_tree, reached = trace_clocks(netlist)

    # every register, latch, clock gate and SRAM must hang on a traced clock
    unclocked = sorted(
        name
        for name, cell in netlist.cells.items()
        if (SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or SRAM.match(cell)) and name not in reached
    )
    if unclocked:
        raise Failure(f"{len(unclocked)} clocked cells are not reached from {', '.join(CLOCK_PORTS)}, such as {unclocked[:3]}")

    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = sums[group_of(name, cell, column_tree, clock_tree)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    empty = [title for key, title in GROUPS if sums[key][0] == 0]
    if empty:
        raise Failure(f"empty groups: {', '.join(empty)}")

    table_total = math.fsum(row[4] for row in rows.values())
    group_total = math.fsum(entry[4] for entry in sums.values())
    difference = (group_total - table_total) * 1e3
    if abs(difference) > 5e-4:
        raise Failure(f"the groups add up to {group_total * 1e3:.4f} mW, the table to {table_total * 1e3:.4f} mW")

    left_out = sum(1 for name in rows if name not in netlist.cells)
    column_gates = sum(1 for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell) and COLUMN.match(name))
    other_gates = sum(1 for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell) and not COLUMN.match(name))
    lines = [
        f"netlist {arguments.netlist}",
        f"power table {arguments.table}",
        "power in mW",
        "",
        f"{'group':44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}",
    ]
    for key, title in GROUPS:
        count, internal, switching, leakage, total = sums[key]
        lines.append(
            f"{title:44} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.4f} "
            f"{total * 1e3:9.3f} {100 * total / table_total:6.2f}%"
        )
    lines.append(
        f"{'total':44} {len(rows):7d} {math.fsum(e[1] for e in sums.values()) * 1e3:9.3f} "
        f"{math.fsum(e[2] for e in sums.values()) * 1e3:9.3f} {math.fsum(e[3] for e in sums.values()) * 1e3:9.4f} "
        f"{group_total * 1e3:9.3f} {100.0:6.2f}%"
    )
    lines.append(f"{'table total':44} {len(rows):7d} {'':9} {'':9} {'':9} {table_total * 1e3:9.3f}")
    lines.append(f"{'difference':44} {'':7} {'':9} {'':9} {'':9} {round(difference, 3) + 0.0:9.3f}")
    lines += [
        "",
        f"column and bin clock gates {column_gates}, buffers and inverters below them {len(column_tree)}",
        f"other clock gates {other_gates} (counted as registers, the buffers below them as clock tree)",
        f"clock tree buffers and inverters from {' and '.join(CLOCK_PORTS)} {len(clock_tree)}",
        f"fill and decap cells of the table that the netlist leaves out {left_out} (counted as logic)",
    ]

    if arguments.report:
        try:
            with open(arguments.report) as report_file:
                figures = json.load(report_file)["figures"]
            signoff = {key: figures[f"{key}_power_mw"] for key in ("clock", "sequential", "combinational", "macro")}
            signoff_total = figures["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read the power figures of {arguments.report}: {error!r}")
        # the groups above that make up each of sign-off's
        matching = {
            "clock": ("column_gates", "clock_tree"),
            "sequential": ("bins", "registers", "spares"),
            "combinational": ("logic",),
            "macro": ("sram",),
        }
        lines += [
            "",
            f"sign-off's own split ({arguments.report})",
            f"{'group':44} {'sign-off':>9} {'share':>7} {'groups':>9} {'diff':>9}",
        ]
        for key, value in signoff.items():
            ours = math.fsum(sums[group][4] for group in matching[key]) * 1e3
            lines.append(f"{key:44} {value:9.3f} {100 * value / signoff_total:6.2f}% {ours:9.3f} {round(ours - value, 3) + 0.0:9.3f}")
        lines.append(f"{'total':44} {signoff_total:9.3f} {'':7} {table_total * 1e3:9.3f} {round(table_total * 1e3 - signoff_total, 3) + 0.0:9.3f}")
        if abs(table_total * 1e3 - signoff_total) > 5e-4:
            raise Failure(f"the table adds up to {table_total * 1e3:.4f} mW, sign-off reports {signoff_total:.4f} mW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power of the routed block by group")
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--report", help="the sign-off report.json, for its own split")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        text = report(arguments)
    except Failure as failure:
        sys.exit(f"power_groups: {failure}")
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
