import argparse
import collections
import math
import os
import re
import sys

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])\w*_\d+$")
SUFFIX = re.compile(r"\$_\w+$")
INDEX = re.compile(r"\[(\d+)\]")
SLOT = re.compile(r"gen_column\[\d+\]\.u_column\.(slot_\w+)$")
SLOT_COLUMN = re.compile(r"(gen_column\[\d+\])\.u_column\.slot_\w+$")
SLOT_FLAGS = ("slot_valid", "slot_start", "slot_end")
BIN = re.compile(r"gen_column\[\d+\]\.u_column\.bin_count$")
SPARE = re.compile(r"eco_spare_\d+_flop(_hclk)?$")
LOCKUP = re.compile(r"scan_lockup_\d+$")
CLOCKS = ("clk", "hclk")


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read().split("\n")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed line in {path}: {line}")
    if not math.isfinite(value):
        fail(f"unparsed line in {path}: {line}")
    return value


# sign-off's per-instance table: the registers' summed power
def signoff_registers(path):
    lines = read_lines(path)
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path} does not start with the power table's header")
    total = 0.0
    count = 0
    for line in lines[1:]:
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        values = [number(value, path, line) for value in fields[2:]]
        if REGISTER.match(fields[1]):
            total += values[3]
            count += 1
    if lines[-1] != "":
        fail(f"{path} ends within a line")
    return total, count


# the session's lines: registers, clock tree leaves, clock gates
def read_session(path):
    lines = read_lines(path)
    header = lines[0].split("\t")
    expected = ["kind", "instance", "master", "clock", "gate", "leaf", "clock_pin_w", "total_w", "hold_cells",
                "hold_masters", "hold_w", "registers", "others", "q_rate", "clock_rate"]
    if header != expected:
        fail(f"{path} does not start with the session's header")
    rows = {"register": [], "leaf": [], "gate": []}
    for line in lines[1:]:
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(expected) or fields[0] not in rows or fields[3] not in CLOCKS:
            fail(f"unparsed line in {path}: {line}")
        row = dict(zip(expected, fields))
        for key in ("clock_pin_w", "total_w", "hold_w", "registers", "others", "q_rate", "clock_rate"):
            row[key] = number(row[key], path, line)
        rows[fields[0]].append(row)
    if lines[-1] != "":
        fail(f"{path} ends within a line")
    if not rows["register"]:
        fail(f"{path} holds no register")
    return rows


# packed and unpacked dimensions of each module's signals, and the modules of its instances
def evaluate(expression, parameters):
    text = re.sub(r"\d+'[sS]?[dD](\d+)", r"\1", expression)
    text = re.sub(r"[A-Za-z_]\w*", lambda name: str(parameters.get(name.group(0), "?")), text)
    if not re.fullmatch(r"[\d\s()+\-*/]+", text):
        return None
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}))
    except (SyntaxError, ZeroDivisionError):
        return None


def dimensions(text, parameters):
    sizes = []
    for low_high in re.findall(r"\[([^\]]+)\]", text):
        if ":" in low_high:
            left, right = low_high.split(":", 1)
            left = evaluate(left, parameters)
            right = evaluate(right, parameters)
            sizes.append(None if left is None or right is None else abs(left - right) + 1)
        else:
            size = evaluate(low_high, parameters)
            sizes.append(size)
    return sizes


def read_rtl(folder, top, overrides):
    modules = {}
    texts = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        text = open(os.path.join(folder, name)).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    for module, text in texts.items():
        parameters = {}
        for match in re.finditer(r"\b(?:parameter|localparam)\b[^=;]*?\b(\w+)\s*=\s*([^,;)\n]+)", text):
            value = evaluate(match.group(2), parameters)
            if value is not None:
                parameters[match.group(1)] = value
        if module == top:
            parameters.update(overrides)
        types = {"logic": [1], "reg": [1], "wire": [1]}
        for match in re.finditer(r"\btypedef\s+(?:enum\s+)?logic\s*((?:\[[^\]]+\]\s*)*)(?:\{[^}]*\}\s*)?(\w+)\s*;", text):
            types[match.group(2)] = dimensions(match.group(1), parameters) or [1]
        signals = {}
        for match in re.finditer(r"^\s*(?:(?:input|output|inout)\s+)?(\w+)\s+(?:signed\s+)?"
                                 r"((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*)(?:[;,=)]|$)", text, re.M):
            if match.group(1) not in types:
                continue
            packed = dimensions(match.group(2), parameters) or types[match.group(1)]
            unpacked = dimensions(match.group(4), parameters)
            signals[match.group(3)] = (packed, unpacked)
        instances = {}
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*(?:\([^()]*\))?[^()]*\))*\)\s*)?(\w+)\s*\(",
                                 text, re.M):
            if match.group(1) in texts:
                instances[match.group(2)] = match.group(1)
        modules[module] = (signals, instances)
    return modules


# a register's unit and word, and where the word stands in the dump: its variable, its bits there (None
# for all) and the variable's width; spare flops and lockup latches have no place in the RTL
def word_of(instance, modules, top):
    if SPARE.match(instance):
        return "spare cells", "eco_spare_*_flop" + ("_hclk" if instance.endswith("_hclk") else ""), None
    if LOCKUP.match(instance):
        return "scan chains", "scan_lockup_*", None
    path = SUFFIX.sub("", instance)
    if path == instance:
        return None
    parts = path.split(".")
    module = top
    scope = []
    for part in parts[:-1]:
        signals, instances = modules[module]
        base = INDEX.sub("", part)
        if base in instances:
            module = instances[base]
        elif not part.startswith("gen_"):
            return None
        scope.append(part)
    match = re.match(r"(\w+)((?:\[\d+\])*)$", parts[-1])
    if not match or match.group(1) not in modules[module][0]:
        return None
    name = match.group(1)
    packed, unpacked = modules[module][0][name]
    indices = [int(index) for index in INDEX.findall(match.group(2))]
    width = math.prod(size for size in packed if size)
    if any(size is None for size in packed) and len(packed) > 1:
        return None
    if len(indices) == len(unpacked):
        if width != 1:
            return None
        bit = 0
    elif len(indices) == len(unpacked) + 1:
        bit = indices[-1]
    else:
        return None
    variable = ".".join(scope + [name + "".join(f"[{index}]" for index in indices[:len(unpacked)])])
    inner = packed[-1]
    word = variable
    if len(packed) > 1:
        position = bit // inner
        outer = []
        for size in reversed(packed[:-1]):
            outer.insert(0, position % size)
            position //= size
        word += "".join(f"[{index}]" for index in outer)
        low = bit // inner * inner
        bits = (low, low + inner - 1)
    else:
        bits = None
    unit = scope[0] if scope else "top"
    if unit.startswith("gen_column["):
        unit = "gen_column[*].u_column"
    return unit, word, (variable, bits, width)


# the simulator's dump: for each word the edges of its clock after which it holds a new value
# and, for each condition, the edges of its clock after which one of its one-bit registers is set
def load_shares(path, words, scope, conditions):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    wanted = {}
    clock_of = {}
    for key, (variable, bits, width, clock) in words.items():
        wanted.setdefault(f"{scope}.{variable}", []).append((key, bits, width))
        clock_of[key] = clock
    flags = {}
    for condition, (clock, variables) in conditions.items():
        for variable in variables:
            flags.setdefault(f"{scope}.{variable}", []).append(condition)
    clock_names = {f"{scope}.{clock}": clock for clock in CLOCKS}
    identifiers = collections.defaultdict(list)
    flag_ids = collections.defaultdict(list)
    sizes = {}
    clock_ids = {}
    found = set()
    stack = []
    handle = open(path)
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            stack.append(tokens[2])
        elif tokens[0] == "$upscope":
            stack.pop()
        elif tokens[0] == "$var":
            name = ".".join(stack + [tokens[4]])
            size = int(tokens[2])
            # a word that is part of its variable needs the variable to count from bit 0
            sliced = any(bits is not None for key, bits, width in wanted.get(name, []))
            if sliced and (len(tokens) < 7 or not re.fullmatch(r"\[\d+:0\]", tokens[5])):
                fail(f"unparsed line in {path}: {line.strip()}")
            if name in flags:
                if size != 1:
                    fail(f"{name} has {size} bits in {path}, not one")
                for condition in flags[name]:
                    flag_ids[tokens[3]].append(condition)
                sizes[tokens[3]] = size
                found.add(name)
            if name in wanted:
                for key, bits, width in wanted[name]:
                    if size != width:
                        fail(f"{name} has {size} bits in {path}, {width} in the RTL")
                    identifiers[tokens[3]].append((key, bits))
                sizes[tokens[3]] = size
                found.add(name)
            if name in clock_names and tokens[1] in ("reg", "wire"):
                clock_ids.setdefault(tokens[3], clock_names[name])
        elif tokens[0] == "$enddefinitions":
            break
    missing = sorted((set(wanted) | set(flags)) - found)
    if missing:
        fail(f"{len(missing)} registers are not in {path}, such as {', '.join(missing[:3])}")
    if sorted(clock_ids.values()) != sorted(CLOCKS):
        fail(f"{path} holds no clock ports under {scope}")

    values = {identifier: None for identifier in list(identifiers) + list(flag_ids)}
    condition_ids = collections.defaultdict(list)
    for identifier, names in flag_ids.items():
        for condition in names:
            condition_ids[condition].append(identifier)
    opens = collections.Counter()
    clock_state = {identifier: "x" for identifier in clock_ids}
    edges = {clock: 0 for clock in CLOCKS}
    loads = collections.Counter()
    before = {}
    rising = set()

    def settle():
        for identifier, old in before.items():
            new = values[identifier]
            for key, bits in identifiers[identifier]:
                if clock_of[key] not in rising:
                    continue
                if bits is None:
                    changed = old != new
                else:
                    low, high = bits
                    changed = old is None or old[len(old) - 1 - high:len(old) - low] != new[len(new) - 1 - high:len(new) - low]
                if changed:
                    loads[key] += 1
        for condition, (clock, variables) in conditions.items():
            if clock in rising and any(values[identifier] == "1" for identifier in condition_ids[condition]):
                opens[condition] += 1
        before.clear()
        rising.clear()

    for line in handle:
        if not line or line[0] in "$\n ":
            continue
        head = line[0]
        if head == "#":
            settle()
            continue
        if head == "b":
            value, identifier = line[1:].split()
        elif head in "01xzXZ":
            value, identifier = head, line[1:].strip()
        else:
            continue
        if identifier in clock_state:
            if clock_state[identifier] == "0" and value == "1":
                edges[clock_ids[identifier]] += 1
                rising.add(clock_ids[identifier])
            clock_state[identifier] = value
        if identifier in values:
            old = values[identifier]
            if identifier not in before:
                before[identifier] = old
            # the dump leaves out leading zeros, and extends a leading x or z
            values[identifier] = value.rjust(sizes[identifier], "0" if value[0] == "1" else value[0])
    settle()
    handle.close()
    if not all(edges.values()):
        fail(f"{path} holds no rising edge of {', '.join(clock for clock in CLOCKS if not edges[clock])}")
    return loads, opens, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session")
    parser.add_argument("table")
    parser.add_argument("dump")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="gannet_sf")
    parser.add_argument("--scope", default="gannet_sf_tb.dut")
    parser.add_argument("-G", dest="parameters", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    overrides = {}
    for parameter in arguments.parameters:
        name, _, value = parameter.partition("=")
        overrides[name] = int(value)
    rows = read_session(arguments.session)
    signoff_total, signoff_count = signoff_registers(arguments.table)
    modules = read_rtl(arguments.rtl, arguments.top, overrides)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.rtl}")

    # leaves and gates
    leaves = {row["instance"]: row for row in rows["leaf"]}
    gates = rows["gate"]
    clock_rate = {}
    for row in rows["register"]:
        clock_rate.setdefault(row["clock"], row["clock_rate"])
    gate_cost = {}
    open_gates = [row for row in gates if row["gate"] == "-" and not row["instance"].startswith("eco_spare_")]
    for clock in CLOCKS:
        own = [row["total_w"] for row in open_gates if row["clock"] == clock]
        if own:
            gate_cost[clock] = (sum(own) / len(own), f"mean of {len(own)} gates on {clock}")
    if "clk" not in gate_cost:
        fail("no clock gate on clk takes its clock ungated")
    for clock in CLOCKS:
        if clock not in gate_cost and clock in clock_rate:
            gate_cost[clock] = (gate_cost["clk"][0] * clock_rate[clock] / clock_rate["clk"],
                                f"the clk gates' mean scaled to the {clock} edge rate")

    # registers by word
    words = collections.OrderedDict()
    unassigned = []
    for row in rows["register"]:
        found = word_of(row["instance"], modules, arguments.top)
        if found is None:
            unassigned.append(row["instance"])
            continue
        unit, word, place = found
        if place is None:
            word = f"{word} ({row['clock']}{', gated' if row['gate'] != '-' else ''})"
        entry = words.setdefault(word, {"unit": unit, "word": word, "clock": row["clock"], "registers": [], "place": None})
        if entry["clock"] != row["clock"]:
            fail(f"the word {word} takes both clocks")
        entry["registers"].append(row)
        if place is not None:
            entry["place"] = place
    if unassigned:
        fail(f"{len(unassigned)} registers belong to no word of the RTL, such as {', '.join(unassigned[:3])}")

    # load shares from the dump, or from the Q pins' activity where the RTL has no such register
    dumped = {key: entry["place"] + (entry["clock"],) for key, entry in words.items() if entry["place"] is not None}
    # The slot registers load in every edge. Their gate would open when a point or a token enters the
    # slot, so their open share is also counted from the slot's valid and token flags.
    columns = sorted({SLOT_COLUMN.match(key).group(1) for key in dumped if SLOT_COLUMN.match(key)})
    conditions = {column: ("clk", [f"{column}.u_column.{flag}" for flag in SLOT_FLAGS]) for column in columns}
    loads, opens, edges = load_shares(arguments.dump, dumped, arguments.scope, conditions)
    for key, entry in words.items():
        if entry["place"] is not None:
            entry["share"] = loads[key] / edges[entry["clock"]]
            entry["basis"] = "simulation"
        else:
            registers = entry["registers"]
            entry["share"] = sum(min(1.0, 2 * row["q_rate"] / row["clock_rate"]) for row in registers) / len(registers)
            entry["basis"] = "activity"

    # figures of each word
    def figures(entry):
        registers = entry["registers"]
        clock_pin = sum(row["clock_pin_w"] for row in registers)
        total = sum(row["total_w"] for row in registers)
        hold = sum(row["hold_w"] for row in registers)
        leaf_names = set()
        leaf_power = 0.0
        for row in registers:
            leaf = leaves.get(row["leaf"])
            if leaf is None:
                fail(f"the register {row['instance']} has no leaf in the session's lines")
            leaf_names.add(row["leaf"])
            leaf_power += leaf["total_w"] / (leaf["registers"] + leaf["others"])
        gated = all(row["gate"] != "-" for row in registers)
        if any(row["gate"] != "-" for row in registers) and not gated:
            fail(f"the word {entry['word']} is gated in part")
        bits = len(registers)
        cost = math.ceil(bits / 16) * gate_cost[entry["clock"]][0]
        saving = 0.0 if gated else (clock_pin + leaf_power) * (1 - entry["share"]) + hold - cost
        return {"bits": bits, "clock_pin": clock_pin, "data": total - clock_pin, "total": total, "hold": hold,
                "leaf_names": leaf_names, "leaf_power": leaf_power, "cost": cost, "gated": gated, "gates": 0 if gated else math.ceil(bits / 16),
                "saving": saving}

    for entry in words.values():
        entry.update(figures(entry))

    # rows: slot registers over all columns, the bin banks as one
    table = collections.OrderedDict()
    for key, entry in words.items():
        slot = SLOT.match(key)
        if slot:
            name = f"gen_column[*].u_column.{slot.group(1)}"
        elif BIN.match(re.sub(r"\[\d+\]$", "", key)):
            name = "gen_column[*].u_column.bin_count"
        else:
            name = key
        table.setdefault(name, []).append(entry)

    lines_out = []
    merged = []
    for name, members in table.items():
        first = members[0]
        clocks = {member["clock"] for member in members}
        if len(clocks) > 1:
            fail(f"the row {name} takes both clocks")
        bits = sum(member["bits"] for member in members)
        row = {
            "unit": first["unit"], "word": name, "bits": bits, "clock": first["clock"],
            "gated": all(member["gated"] for member in members),
            "share": sum(member["share"] * member["bits"] for member in members) / bits,
            "basis": first["basis"],
        }
        for field in ("clock_pin", "data", "total", "leaf_power", "hold", "gates", "saving"):
            row[field] = sum(member[field] for member in members)
        row["leaf_names"] = set().union(*(member["leaf_names"] for member in members))
        row["leaves"] = len(row["leaf_names"])
        row["words"] = len(members)
        if SLOT.match(members[0]["word"]):
            open_share = 0.0
            open_saving = 0.0
            for member in members:
                share = opens[SLOT_COLUMN.match(member["word"]).group(1)] / edges["clk"]
                open_share += share * member["bits"] / bits
                open_saving += (member["clock_pin"] + member["leaf_power"]) * (1 - share) + member["hold"] - member["cost"]
            row["open"] = (open_share, open_saving)
        merged.append(row)
    merged.sort(key=lambda row: (-row["saving"], row["word"]))

    # the check against sign-off's table
    total = sum(row["total"] for row in merged)
    register_count = sum(row["bits"] for row in merged)
    if register_count != signoff_count:
        fail(f"the table holds {register_count} registers, sign-off's table {signoff_count}")
    if abs(total - signoff_total) > 0.01 * signoff_total:
        fail(f"the registers draw {total * 1e3:.3f} mW in this table, {signoff_total * 1e3:.3f} mW in sign-off's")

    columns = ["unit", "word", "bits", "clock", "gated", "load_share_pct", "clock_pin_uw", "data_other_uw", "leaves",
               "leaf_uw", "hold_mux_uw", "gates", "saving_uw", "share_from"]
    with open(arguments.out + ".tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in merged:
            handle.write("\t".join([row["unit"], row["word"], str(row["bits"]), row["clock"], "yes" if row["gated"] else "no",
                                    f"{row['share'] * 100:.3f}", f"{row['clock_pin'] * 1e6:.3f}", f"{row['data'] * 1e6:.3f}",
                                    str(row["leaves"]), f"{row['leaf_power'] * 1e6:.3f}", f"{row['hold'] * 1e6:.3f}",
                                    str(row["gates"]), f"{row['saving'] * 1e6:.3f}", row["basis"]]) + "\n")

    title = (f"{'unit':24} {'word':44} {'bits':>5} {'clock':>5} {'gated':>5} {'load %':>7} {'clock pin':>10} "
             f"{'data':>10} {'leaves':>6} {'leaf':>9} {'hold mux':>9} {'gates':>5} {'saving':>9}")
    lines_out.append(title)
    lines_out.append(f"{'':24} {'':44} {'':>5} {'':>5} {'':>5} {'':>7} {'uW':>10} {'uW':>10} {'':>6} {'uW':>9} {'uW':>9} {'':>5} {'uW':>9}")

    def line(row, unit=None, word=None):
        return (f"{unit if unit is not None else row['unit']:24} {word if word is not None else row['word']:44} {row['bits']:5d} "
                f"{row.get('clock', ''):>5} {('yes' if row['gated'] else 'no') if 'gated' in row else '':>5} "
                f"{(format(row['share'] * 100, '.2f') if 'share' in row else ''):>7} {row['clock_pin'] * 1e6:10.1f} "
                f"{row['data'] * 1e6:10.1f} {row['leaves']:6d} {row['leaf_power'] * 1e6:9.1f} {row['hold'] * 1e6:9.1f} "
                f"{row['gates']:5d} {row['saving'] * 1e6:9.1f}")

    for row in merged:
        lines_out.append(line(row))

    def summary(selected):
        result = {"bits": 0, "clock_pin": 0.0, "data": 0.0, "leaf_power": 0.0, "hold": 0.0, "gates": 0, "saving": 0.0}
        for row in selected:
            for field in ("bits", "clock_pin", "data", "leaf_power", "hold"):
                result[field] += row[field]
            if row["saving"] > 0:
                result["gates"] += row["gates"]
                result["saving"] += row["saving"]
        result["leaves"] = len(set().union(*(row["leaf_names"] for row in selected)))
        return result

    lines_out.append("")
    lines_out.append("by unit; gates and saving count the words whose saving is above zero")
    for unit in sorted({row["unit"] for row in merged}):
        lines_out.append(line(summary([row for row in merged if row["unit"] == unit]), unit=unit, word=""))
    lines_out.append(line(summary(merged), unit="total", word=""))
    lines_out.append("")
    lines_out.append(f"registers: {register_count}, {total * 1e3:.3f} mW in this table, {signoff_total * 1e3:.3f} mW in "
                     f"sign-off's table ({(total / signoff_total - 1) * 100:+.3f}%)")
    for clock in CLOCKS:
        if clock in gate_cost:
            lines_out.append(f"one gate's cost on {clock}: {gate_cost[clock][0] * 1e6:.2f} uW, {gate_cost[clock][1]}")
    lines_out.append(f"rising edges in the dump: clk {edges['clk']}, hclk {edges['hclk']}")
    lines_out.append("slot registers with the gate open in every edge after which a point or a token is in the slot "
                     f"({', '.join(SLOT_FLAGS)}):")
    for row in merged:
        if "open" in row:
            lines_out.append(f"  {row['word']:44} open {row['open'][0] * 100:6.2f}%, saving {row['open'][1] * 1e6:8.1f} uW")
    lines_out.append("load share: edges of the word's clock after which the word holds a new value, from the RTL "
                     "simulation's dump; spare flops and lockup latches from their Q pins' activity in sign-off's run")
    lines_out.append("clock pin: each register's internal power with every other pin held still; data: the rest of its power")
    lines_out.append("leaf: the power of each leaf cell shared out by its clock pins; hold mux: the a22oi or mux2 that "
                     "feeds the register's Q back, with its inverter")
    lines_out.append("saving: (clock pin + leaf) x (1 - load share) + hold mux - one gate a 16 bits or part; zero where gated")
    lines_out.append(f"session: {arguments.session}")
    lines_out.append(f"power table: {arguments.table}")
    lines_out.append(f"dump: {arguments.dump}")
    text = "\n".join(lines_out) + "\n"
    with open(arguments.out + ".txt", "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    print("register_power: pass")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL register_power: {failure}")
        sys.exit(1)
