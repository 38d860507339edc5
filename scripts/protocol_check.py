import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("protocol", help="the STIL test protocol")
parser.add_argument("figures", help="folder of the figures that protocol_check.tcl wrote, MODE_CORNER.txt")
parser.add_argument("--modes", nargs="+", default=["shift", "capture"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--lockup-margin", type=float, default=1.0, help="least time in ns from a capture to a lockup latch opening")
args = parser.parse_args()

FORCES = set("DUZNP")
EDGE_COMPARES = set("LHTV")
WINDOW_COMPARES = set("lhtv")
COMPARE_ENDS = set("Xx")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
# the capture procedures are named capture_CLOCK after the clock that each pulses
SETUP_MACRO = "test_setup"
SHIFT_PROCEDURE = "load_unload"


class ProtocolError(Exception):
    pass


# tokens: names in double quotes, expressions in single quotes, punctuation and bare words
TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"\n]*"|\'[^\']*\'|[{};=]|[^\s{};="\']+', re.S)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ProtocolError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith(("//", "/*")) or re.match(r"Ann\s*\{\*", word)):
            if word[0] == '"':
                tokens.append(("name", word[1:-1], line))
            elif word[0] == "'":
                tokens.append(("expression", " ".join(word[1:-1].split()), line))
            elif word in "{};=":
                tokens.append((word, word, line))
            else:
                tokens.append(("word", word, line))
        line += word.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            raise ProtocolError(f"line {token[2]}: {wanted} expected, found {token[1] or token[0]!r}")
        self.index += 1
        return token

    def at(self, kind, value=None):
        token = self.tokens[self.index]
        return token[0] == kind and (value is None or token[1] == value)

    def optional_name(self):
        return self.take("name")[1] if self.at("name") else ""

    def fail(self, message):
        raise ProtocolError(f"line {self.peek()[2]}: {message}")


def parse_time(text, line):
    match = re.fullmatch(r"\s*(-?[0-9]+(?:\.[0-9]*)?(?:[eE]-?[0-9]+)?)\s*(s|ms|us|ns|ps|fs)?\s*", text)
    if not match:
        raise ProtocolError(f"line {line}: cannot read the time '{text}'")
    return float(match.group(1)) * UNITS[match.group(2) or "s"]


def parse_signal_list(text, line):
    names = [part.strip() for part in text.split("+")]
    if not names or any(not re.fullmatch(r'"[^"]+"', name) for name in names):
        raise ProtocolError(f"line {line}: cannot read the signal list '{text}'")
    return [name[1:-1] for name in names]


# wave characters of one assignment, with \rN repeats and # or % for pattern data
def parse_data(reader):
    codes = []
    repeat = None
    while not reader.at(";"):
        kind, word, line = reader.take("word")
        if re.fullmatch(r"\\r[0-9]+", word):
            if repeat is not None:
                raise ProtocolError(f"line {line}: two repeats in a row")
            repeat = int(word[2:])
            continue
        if not re.fullmatch(r"[A-Za-z0-9#%]+", word):
            raise ProtocolError(f"line {line}: cannot read the data {word!r}")
        codes.extend(list(word) * (repeat if repeat is not None else 1))
        repeat = None
    if repeat is not None:
        reader.fail("a repeat without data")
    reader.take(";")
    return codes


def parse_assignments(reader):
    assignments = []
    reader.take("{")
    while not reader.at("}"):
        line = reader.peek()[2]
        target = reader.take("name")[1]
        reader.take("=")
        assignments.append((target, parse_data(reader), line))
    reader.take("}")
    return assignments


def parse_statements(reader):
    statements = []
    reader.take("{")
    while not reader.at("}"):
        kind, word, line = reader.peek()
        if kind == "word" and word.endswith(":") and len(word) > 1:
            reader.take()
            continue
        if kind != "word":
            reader.fail(f"a statement expected, found {word or kind!r}")
        reader.take()
        if word == "W":
            statements.append(("W", reader.take("name")[1], line))
            reader.take(";")
        elif word in ("V", "C", "F"):
            statements.append((word, parse_assignments(reader), line))
        elif word == "Shift":
            statements.append(("Shift", parse_statements(reader), line))
        elif word == "Loop":
            count = reader.take("word")[1]
            if not count.isdigit():
                raise ProtocolError(f"line {line}: Loop needs a count")
            statements.append(("Loop", (int(count), parse_statements(reader)), line))
        else:
            raise ProtocolError(f"line {line}: the statement {word} is not read by this check")
    reader.take("}")
    return statements


def parse_waveforms(reader, table):
    reader.take("{")
    while not reader.at("}"):
        line = reader.peek()[2]
        target = reader.take("name")[1]
        reader.take("{")
        while not reader.at("}"):
            codes = reader.take("word")[1]
            if not re.fullmatch(r"[A-Za-z0-9]+", codes):
                reader.fail(f"cannot read the wave characters {codes!r}")
            events = []
            reader.take("{")
            while not reader.at("}"):
                kind, text, event_line = reader.take("expression")
                time = parse_time(text, event_line)
                letters = reader.take("word")[1].split("/")
                reader.take(";")
                if len(letters) not in (1, len(codes)) or any(len(letter) != 1 for letter in letters):
                    raise ProtocolError(f"line {event_line}: the events {'/'.join(letters)} do not fit the wave characters {codes}")
                events.append((time, letters * len(codes) if len(letters) == 1 else letters, event_line))
            reader.take("}")
            for position, code in enumerate(codes):
                table["waves"].append((target, code, [(time, letters[position]) for time, letters, _ in events], line))
        reader.take("}")
    reader.take("}")


def parse_protocol(text):
    reader = Reader(tokenize(text))
    protocol = {"signals": {}, "order": [], "groups": {}, "chains": {}, "tables": {}, "procedures": {}, "macros": {},
                "bursts": {}, "executions": [], "timing_blocks": []}
    reader.take("word", "STIL")
    version = reader.take("word")[1]
    if version != "1.0":
        reader.fail(f"STIL version {version} is not read by this check")
    if reader.at("{"):
        reader.take("{")
        while not reader.at("}"):
            keyword = reader.take("word")[1]
            if keyword != "Design":
                reader.fail(f"the extension {keyword} is not read by this check")
            reader.take("word")
            reader.take(";")
        reader.take("}")
    else:
        reader.take(";")

    while not reader.at("end"):
        kind, block, line = reader.take("word")
        if block == "Header":
            reader.take("{")
            while not reader.at("}"):
                keyword = reader.take("word")[1]
                if keyword not in ("Title", "Source"):
                    reader.fail(f"the header statement {keyword} is not part of the protocol")
                reader.take("name")
                reader.take(";")
            reader.take("}")
        elif block == "Signals":
            reader.take("{")
            while not reader.at("}"):
                name_line = reader.peek()[2]
                name = reader.take("name")[1]
                direction = reader.take("word")[1]
                if direction not in ("In", "Out"):
                    raise ProtocolError(f"line {name_line}: signal {name} is {direction}, neither In nor Out")
                if name in protocol["signals"]:
                    raise ProtocolError(f"line {name_line}: signal {name} is declared twice")
                protocol["signals"][name] = direction
                protocol["order"].append(name)
                reader.take(";")
            reader.take("}")
        elif block == "SignalGroups":
            reader.optional_name()
            reader.take("{")
            while not reader.at("}"):
                group_line = reader.peek()[2]
                name = reader.take("name")[1]
                reader.take("=")
                members = []
                for member in parse_signal_list(reader.take("expression")[1], group_line):
                    if member in protocol["signals"]:
                        members.append(member)
                    elif member in protocol["groups"]:
                        members.extend(protocol["groups"][member])
                    else:
                        raise ProtocolError(f"line {group_line}: group {name} names {member}, which is no signal or earlier group")
                if name in protocol["groups"] or name in protocol["signals"]:
                    raise ProtocolError(f"line {group_line}: the group name {name} is taken")
                if len(set(members)) != len(members):
                    raise ProtocolError(f"line {group_line}: group {name} names a signal twice")
                protocol["groups"][name] = members
                reader.take(";")
            reader.take("}")
        elif block == "ScanStructures":
            reader.optional_name()
            reader.take("{")
            while not reader.at("}"):
                reader.take("word", "ScanChain")
                chain_line = reader.peek()[2]
                chain = {"line": chain_line, "cells": []}
                name = reader.take("name")[1]
                reader.take("{")
                while not reader.at("}"):
                    keyword = reader.take("word")[1]
                    if keyword == "ScanLength":
                        length = reader.take("word")[1]
                        if not length.isdigit():
                            reader.fail(f"chain {name} has the length {length}")
                        chain["length"] = int(length)
                    elif keyword in ("ScanIn", "ScanOut", "ScanEnable"):
                        chain[keyword] = reader.take("name")[1]
                    elif keyword == "ScanInversion":
                        inversion = reader.take("word")[1]
                        if inversion not in ("0", "1"):
                            reader.fail(f"chain {name} has the inversion {inversion}")
                        chain[keyword] = int(inversion)
                    elif keyword == "ScanMasterClock":
                        chain[keyword] = []
                        while reader.at("name"):
                            chain[keyword].append(reader.take("name")[1])
                    elif keyword == "ScanCells":
                        while not reader.at(";"):
                            if reader.at("word", "!"):
                                reader.take()
                            chain["cells"].append(reader.take("name")[1])
                    else:
                        reader.fail(f"the chain statement {keyword} is not read by this check")
                    reader.take(";")
                reader.take("}")
                if name in protocol["chains"]:
                    raise ProtocolError(f"line {chain_line}: chain {name} is defined twice")
                protocol["chains"][name] = chain
            reader.take("}")
        elif block == "Timing":
            protocol["timing_blocks"].append(reader.optional_name())
            reader.take("{")
            while not reader.at("}"):
                reader.take("word", "WaveformTable")
                table_line = reader.peek()[2]
                name = reader.take("name")[1]
                table = {"line": table_line, "period": None, "waves": []}
                reader.take("{")
                while not reader.at("}"):
                    keyword = reader.take("word")[1]
                    if keyword == "Period":
                        kind, text, period_line = reader.take("expression")
                        table["period"] = parse_time(text, period_line)
                        reader.take(";")
                    elif keyword == "Waveforms":
                        parse_waveforms(reader, table)
                    else:
                        reader.fail(f"the waveform table statement {keyword} is not read by this check")
                reader.take("}")
                if table["period"] is None:
                    raise ProtocolError(f"line {table_line}: waveform table {name} has no period")
                if name in protocol["tables"]:
                    raise ProtocolError(f"line {table_line}: waveform table {name} is defined twice")
                protocol["tables"][name] = table
            reader.take("}")
        elif block == "PatternBurst":
            name = reader.take("name")[1]
            patterns = []
            reader.take("{")
            reader.take("word", "PatList")
            reader.take("{")
            while not reader.at("}"):
                patterns.append(reader.take("name")[1])
                reader.take(";")
            reader.take("}")
            reader.take("}")
            protocol["bursts"][name] = patterns
        elif block == "PatternExec":
            execution = {"name": reader.optional_name(), "line": line}
            reader.take("{")
            while not reader.at("}"):
                keyword = reader.take("word")[1]
                if keyword not in ("Timing", "PatternBurst"):
                    reader.fail(f"the statement {keyword} of PatternExec is not read by this check")
                execution[keyword] = reader.take("name")[1]
                reader.take(";")
            reader.take("}")
            protocol["executions"].append(execution)
        elif block in ("Procedures", "MacroDefs"):
            store = protocol["procedures" if block == "Procedures" else "macros"]
            reader.optional_name()
            reader.take("{")
            while not reader.at("}"):
                name = reader.take("name")[1]
                if name in store:
                    reader.fail(f"{name} is defined twice")
                store[name] = parse_statements(reader)
            reader.take("}")
        else:
            raise ProtocolError(f"line {line}: the block {block} is not read by this check")
    return protocol


# one session's figures: clocks, port delays, untimed ports, lockup latches and pulse widths
def read_figures(path):
    figures = {"clocks": {}, "delays": {}, "untimed": {}, "lockups": [], "pulses": {}}
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        raise ProtocolError(f"no figures: {error}")
    if not rows or rows[-1] != ["end"]:
        raise ProtocolError(f"{path} is cut short")
    for row in rows[:-1]:
        kind = row[0]
        try:
            if kind == "session" and len(row) == 3:
                figures["session"] = tuple(row[1:])
            elif kind == "clock" and len(row) == 6:
                figures["clocks"][row[1]] = {"port": row[2], "period": float(row[3]), "rise": float(row[4]), "fall": float(row[5])}
            elif kind in ("input", "output") and len(row) == 8:
                delay = {"clock": row[3], "value": float(row[4]), "reference": row[5],
                         "arrival": (float(row[6]) + float(row[7])) / 2}
                figures["delays"].setdefault((kind, row[1]), {}).setdefault(row[3], {})[row[2]] = delay
            elif kind in ("constant", "unread", "tied") and len(row) in (2, 3):
                figures["untimed"][row[1]] = (kind, row[2] if len(row) == 3 else "")
            elif kind == "lockup" and len(row) == 10:
                figures["lockups"].append({"latch": row[1], "clock": row[2], "edge": row[3], "opens": float(row[4]),
                                           "flop": row[6], "flop_clock": row[7], "captures": float(row[9])})
            elif kind == "pulse" and len(row) == 7:
                figures["pulses"][(row[1], row[2])] = {"width": float(row[3]), "required": float(row[4]),
                                                       "slack": float(row[5]), "pin": row[6]}
            else:
                raise ValueError
        except ValueError:
            raise ProtocolError(f"{path}: cannot read the line {' '.join(row)!r}")
    if "session" not in figures or not figures["clocks"]:
        raise ProtocolError(f"{path} has no session or clock line")
    return figures


failures = []


def fail(message):
    if message not in failures:
        failures.append(message)


try:
    with open(args.protocol) as handle:
        protocol = parse_protocol(handle.read())
except (OSError, ProtocolError) as error:
    print(f"protocol_check: {args.protocol}: {error}")
    print("PROTOCOL FAIL")
    sys.exit(1)

sessions = {}
for mode in args.modes:
    for corner in args.corners:
        path = os.path.join(args.figures, f"{mode}_{corner}.txt")
        try:
            sessions[mode, corner] = read_figures(path)
            if sessions[mode, corner]["session"] != (mode, corner):
                raise ProtocolError(f"{path} holds the figures of {' at '.join(sessions[mode, corner]['session'])}")
        except ProtocolError as error:
            fail(f"{mode} at {corner}: {error}")
if failures:
    for message in failures:
        print(f"protocol_check: {message}")
    print("PROTOCOL FAIL")
    sys.exit(1)


def resolve(name):
    if name in protocol["signals"]:
        return [name]
    if name in protocol["groups"]:
        return protocol["groups"][name]
    return None


# ports of the layout against the signals of the protocol
first = next(iter(sessions.values()))
ports = {}
for figures in sessions.values():
    found = {}
    for clock in figures["clocks"].values():
        found[clock["port"]] = "In"
    for (direction, name) in figures["delays"]:
        found[name] = "In" if direction == "input" else "Out"
    for name, (kind, _) in figures["untimed"].items():
        found[name] = "Out" if kind == "tied" else "In"
    if ports and found != ports:
        fail("the sessions disagree on the block's ports")
    ports = ports or found
clock_of_port = {clock["port"]: name for name, clock in first["clocks"].items()}
for name in protocol["order"]:
    if name not in ports:
        fail(f"signal {name} is no port of the block")
    elif ports[name] != protocol["signals"][name]:
        fail(f"signal {name} is {protocol['signals'][name]} in the protocol and {ports[name]} in the block")
for name in sorted(set(ports) - set(protocol["signals"])):
    fail(f"port {name} is missing from the protocol's signals")

# waveform tables: every wave character of every signal, with its events in time order
waves = {}
codes_by_signal = {}
for table_name, table in protocol["tables"].items():
    for target, code, events, line in table["waves"]:
        signals = resolve(target)
        if signals is None:
            fail(f"line {line}: waveform table {table_name} names {target}, which is no signal or group")
            continue
        for signal in signals:
            key = (table_name, signal, code)
            ordered = sorted(events)
            if key in waves and waves[key] != ordered:
                fail(f"line {line}: waveform table {table_name} gives {signal} two different waveforms {code}")
            waves[key] = ordered
            codes_by_signal.setdefault((table_name, signal), set()).add(code)
    if not any(key[0] == table_name for key in waves):
        fail(f"waveform table {table_name} has no waveforms")
if not protocol["tables"]:
    fail("the protocol has no waveform table")


def codes_of(table_name, signal):
    return sorted(codes_by_signal.get((table_name, signal), ()))


# low, pulse (one rising pulse in the cycle) or other
def clock_shape(table_name, signal, code):
    kinds = [event for _, event in waves.get((table_name, signal, code), [])]
    if kinds and set(kinds) == {"D"}:
        return "low"
    if kinds in (["U", "D"], ["D", "U", "D"]):
        return "pulse"
    return "other"


# the level that a wave character leaves on an input, or None
def forced_value(table_name, signal, code):
    if code in "#%":
        return None
    levels = [event for _, event in waves.get((table_name, signal, code), []) if event in "DU"]
    return None if not levels else (1 if levels[-1] == "U" else 0)


# Each compare is taken as a window from its event to the next event. An edge compare that ends the
# waveform is an instant, and a window compare that ends it lasts to the end of the period.
def strobes(events, period):
    found = []
    for position, (time, event) in enumerate(events):
        if event in EDGE_COMPARES or event in WINDOW_COMPARES:
            if position + 1 < len(events):
                found.append((time, events[position + 1][0]))
            else:
                found.append((time, period if event in WINDOW_COMPARES else time))
    return found


# procedures and the test setup, cycle by cycle
required = [("macro", SETUP_MACRO), ("procedure", SHIFT_PROCEDURE)]
required += [("procedure", f"capture_{name}") for name in sorted(first["clocks"])]
for kind, name in required:
    store = protocol["macros" if kind == "macro" else "procedures"]
    if name not in store:
        fail(f"the protocol has no {kind} {name}")
if not protocol["executions"]:
    fail("the protocol has no PatternExec")
for execution in protocol["executions"]:
    if execution.get("Timing") not in protocol["timing_blocks"]:
        fail(f"line {execution['line']}: PatternExec names the timing block {execution.get('Timing')!r}, which is missing")
    if execution.get("PatternBurst") not in protocol["bursts"]:
        fail(f"line {execution['line']}: PatternExec names the burst {execution.get('PatternBurst')!r}, which is missing")

cycles = []
used_tables = set()


def run(owner, statements, state, inside_shift=False):
    for statement, body, line in statements:
        if statement == "W":
            if body not in protocol["tables"]:
                fail(f"line {line}: {owner} uses waveform table {body}, which is missing")
                return
            state["table"] = body
            used_tables.add(body)
        elif statement in ("V", "C", "F"):
            if state["table"] is None:
                fail(f"line {line}: {owner} has a vector before its waveform table")
                return
            for target, codes, assign_line in body:
                signals = resolve(target)
                if signals is None:
                    fail(f"line {assign_line}: {owner} assigns {target}, which is no signal or group")
                    continue
                if len(codes) != len(signals):
                    fail(f"line {assign_line}: {owner} gives {target} {len(codes)} values for {len(signals)} signals")
                    continue
                for signal, code in zip(signals, codes):
                    if signal in state["fixed"] and code != state["codes"][signal]:
                        fail(f"line {assign_line}: {owner} changes {signal}, which an F statement fixed")
                    if code not in "#%" and code not in codes_of(state["table"], signal):
                        fail(f"line {assign_line}: {owner} gives {signal} the waveform {code}, "
                             f"which table {state['table']} lacks for it")
                    state["codes"][signal] = code
                    if statement == "F":
                        state["fixed"].add(signal)
            if statement == "V":
                cycles.append({"owner": owner, "line": line, "table": state["table"], "codes": dict(state["codes"]),
                               "shift": inside_shift})
        elif statement == "Shift":
            if owner != f"procedure {SHIFT_PROCEDURE}":
                fail(f"line {line}: {owner} holds a Shift block")
            run(owner, body, state, True)
        elif statement == "Loop":
            run(owner, body[1], state, inside_shift)


setup_state = {"table": None, "codes": {}, "fixed": set()}
if SETUP_MACRO in protocol["macros"]:
    run(f"macro {SETUP_MACRO}", protocol["macros"][SETUP_MACRO], setup_state)
for name, statements in protocol["macros"].items():
    if name != SETUP_MACRO:
        run(f"macro {name}", statements, {"table": None, "codes": dict(setup_state["codes"]), "fixed": set()})
for name, statements in protocol["procedures"].items():
    run(f"procedure {name}", statements, {"table": None, "codes": dict(setup_state["codes"]), "fixed": set()})
shift_cycles = [cycle for cycle in cycles if cycle["shift"]]
if SHIFT_PROCEDURE in protocol["procedures"] and not shift_cycles:
    fail(f"procedure {SHIFT_PROCEDURE} has no Shift vector")


def describe(table_name, signal, code):
    if code is None:
        return "no value"
    if code in "#%":
        return "pattern data"
    value = forced_value(table_name, signal, code)
    return f"waveform {code}" if value is None else str(value)


used_pulses = set()

# Each cycle that pulses a clock belongs to the test modes whose case analysis it keeps. A held input
# left to the pattern (#) keeps none, since the pattern could change it.
held = {mode: {name: int(value) for name, (kind, value) in sessions[mode, args.corners[0]]["untimed"].items() if kind == "constant"}
        for mode in args.modes}
for cycle in cycles:
    pulsed = []
    for name in sorted(first["clocks"]):
        port = first["clocks"][name]["port"]
        code = cycle["codes"].get(port)
        if code is None:
            continue
        if code in ("#", "%"):
            fail(f"line {cycle['line']}: {cycle['owner']} leaves clock {port} to the pattern")
        elif clock_shape(cycle["table"], port, code) == "other":
            fail(f"line {cycle['line']}: {cycle['owner']} gives clock {port} the waveform {code}, which is neither low nor one rising pulse")
        elif clock_shape(cycle["table"], port, code) == "pulse":
            pulsed.append(name)
            used_pulses.add((cycle["table"], port, code))
    cycle["pulsed"] = pulsed
    cycle["modes"] = []
    broken = {}
    for mode in args.modes:
        broken[mode] = [name for name, value in sorted(held[mode].items())
                        if forced_value(cycle["table"], name, cycle["codes"].get(name, "#")) != value]
        if not broken[mode]:
            cycle["modes"].append(mode)
    if pulsed and not cycle["modes"]:
        mode = min(args.modes, key=lambda mode: len(broken[mode]))
        given = {}
        for name in broken[mode]:
            given.setdefault(describe(cycle["table"], name, cycle["codes"].get(name)), []).append(f"{name}={held[mode][name]}")
        detail = "; ".join(f"{' '.join(names)} by case analysis, where the cycle gives {text}" for text, names in given.items())
        fail(f"line {cycle['line']}: {cycle['owner']} pulses {' and '.join(pulsed)} in no test mode: the {mode} mode holds {detail}")
    if cycle["shift"] and "shift" in args.modes and "shift" not in cycle["modes"]:
        fail(f"line {cycle['line']}: a shift vector of {cycle['owner']} breaks the shift mode's case analysis")
    # the hold of the crossings between the clocks is timed only in shift
    if len(pulsed) > 1 and "shift" not in cycle["modes"]:
        fail(f"line {cycle['line']}: {cycle['owner']} pulses {' and '.join(pulsed)} in one capture cycle")

# chains
lockup_names = {lockup["latch"] for lockup in first["lockups"]}
named_lockups = {}
for name, chain in protocol["chains"].items():
    for keyword, direction in (("ScanIn", "In"), ("ScanOut", "Out"), ("ScanEnable", "In")):
        signal = chain.get(keyword)
        if signal is None:
            fail(f"line {chain['line']}: chain {name} has no {keyword}")
        elif protocol["signals"].get(signal) != direction:
            fail(f"line {chain['line']}: the {keyword} of chain {name}, {signal}, is no {direction} signal")
    if "shift" in args.modes and held["shift"].get(chain.get("ScanEnable")) != 1:
        fail(f"line {chain['line']}: the shift mode does not hold the ScanEnable of chain {name} at 1")
    clocks = chain.get("ScanMasterClock", [])
    if not clocks or any(clock not in clock_of_port for clock in clocks):
        fail(f"line {chain['line']}: chain {name} names the clocks {clocks}, not clocks of the block")
    flops = [cell for cell in chain["cells"] if cell not in lockup_names]
    if "length" not in chain or not flops:
        fail(f"line {chain['line']}: chain {name} has no length or no cells")
    elif len(flops) != chain["length"]:
        fail(f"line {chain['line']}: chain {name} lists {len(flops)} cells besides its lockup latches, and its length is {chain['length']}")
    for cell in chain["cells"]:
        if cell in lockup_names:
            named_lockups.setdefault(cell, []).append(name)
if not protocol["chains"]:
    fail("the protocol has no scan chain")
for latch in sorted(lockup_names):
    if len(named_lockups.get(latch, [])) != 1:
        fail(f"lockup latch {latch} stands in {len(named_lockups.get(latch, []))} chains of the protocol")

# timing of every waveform in every table that a cycle uses, against each mode at each corner
input_rows = {}
output_rows = {}
misses = {}
clock_rows = []
lockup_rows = []
for (mode, corner), figures in sessions.items():
    mode_tables = sorted({cycle["table"] for cycle in cycles if mode in cycle["modes"]})
    if not mode_tables:
        fail(f"no cycle of the protocol is in the {mode} mode")
    for table_name in mode_tables:
        table = protocol["tables"][table_name]
        period = table["period"]

        # clocks: one pulse each, in phase, with the timer's period and pulse width
        rises = {}
        falls = {}
        for name, clock in sorted(figures["clocks"].items()):
            port = clock["port"]
            if abs(clock["period"] - period) > 1e-6:
                fail(f"{mode}: the period of {name} is {clock['period']:g} ns and table {table_name}'s {period:g} ns")
            pulses = sorted(code for table, other, code in used_pulses if table == table_name and other == port)
            if not pulses:
                fail(f"table {table_name}: no cycle pulses clock {port}")
                continue
            for code in pulses:
                events = waves[table_name, port, code]
                rise = events[-2][0]
                fall = events[-1][0]
                if not (0 <= events[0][0] <= rise < fall < period):
                    fail(f"table {table_name}: clock {port} rises at {rise:g} ns and falls at {fall:g} ns, outside its {period:g} ns cycle")
                rises.setdefault(name, set()).add(rise)
                falls.setdefault(name, set()).add(fall)
                high = fall - rise
                row = {"mode": mode, "corner": corner, "clock": port, "code": code, "period": period, "rise": rise, "fall": fall}
                for phase, width in (("high", high), ("low", period - high)):
                    pulse = figures["pulses"].get((name, phase))
                    if pulse is None:
                        fail(f"{mode} at {corner}: no {phase} pulse width figure of {name}")
                        continue
                    slack = pulse["slack"] + width - pulse["width"]
                    row[phase] = (width, pulse["required"], slack, pulse["pin"])
                    if slack < 0:
                        fail(f"{mode} at {corner}: the {phase} phase of {port} is {width:.3f} ns, "
                             f"{-slack:.3f} ns short of the {pulse['required']:.3f} ns that {pulse['pin']} needs")
                clock_rows.append(row)
        all_rises = set().union(*rises.values()) if rises else set()
        if len(all_rises) > 1:
            fail(f"table {table_name}: the clocks rise at {', '.join(f'{time:g}' for time in sorted(all_rises))} ns, not together")
        if any(len(times) != 1 for times in list(rises.values()) + list(falls.values())):
            fail(f"table {table_name}: a clock has two different pulses")
        rise_of = {name: min(times) for name, times in rises.items()}
        fall_of = {name: min(times) for name, times in falls.items()}

        # data ports: forces inside the window after the previous edge, strobes between the budget and the next edge
        latest_force = None
        earliest_strobe = None
        latest_strobe = None
        for signal in protocol["order"]:
            if signal in clock_of_port:
                continue
            direction = protocol["signals"][signal]
            codes = codes_of(table_name, signal)
            kind = "input" if direction == "In" else "output"
            delays = figures["delays"].get((kind, signal), {})
            for code in codes:
                events = waves[table_name, signal, code]
                forces = [time for time, event in events if event in FORCES]
                windows = strobes(events, period)
                unknown = [event for _, event in events
                           if event not in FORCES | EDGE_COMPARES | WINDOW_COMPARES | COMPARE_ENDS]
                if unknown:
                    fail(f"table {table_name}: waveform {code} of {signal} has the events {''.join(unknown)}, which this check does not read")
                if kind == "input" and windows:
                    fail(f"table {table_name}: input {signal} is compared in waveform {code}")
                if kind == "output" and forces:
                    fail(f"table {table_name}: output {signal} is forced in waveform {code}")
                if forces:
                    latest_force = max(forces + ([] if latest_force is None else [latest_force]))
                for start, end in windows:
                    earliest_strobe = min(earliest_strobe if earliest_strobe is not None else start, start)
                    latest_strobe = max(latest_strobe if latest_strobe is not None else end, end)
                for clock, sides in sorted(delays.items()):
                    if set(sides) != {"min", "max"}:
                        fail(f"{mode} at {corner}: {signal} has only a {'/'.join(sides)} delay on {clock}")
                        continue
                    if clock not in rise_of:
                        continue
                    clock_period = figures["clocks"][clock]["period"]
                    previous = {side: rise_of[clock] - clock_period + sides[side]["arrival"] for side in ("min", "max")}
                    if kind == "input":
                        low = previous["min"] + sides["min"]["value"]
                        high = previous["max"] + sides["max"]["value"]
                        times = [(time, time) for time in forces]
                    else:
                        # the timer gives an output's external delay as the time it takes from the required time
                        low = previous["max"] + clock_period + sides["max"]["value"]
                        high = previous["min"] + clock_period + sides["min"]["value"]
                        times = windows
                    arrival = sides["max"]["arrival"]
                    key = (mode, corner, clock, sides["min"]["value"], sides["max"]["value"], sides["max"]["reference"])
                    rows = input_rows if kind == "input" else output_rows
                    row = rows.setdefault(key, {"arrival": arrival, "window": (low, high), "signals": set(), "times": []})
                    row["signals"].add(signal)
                    for start, end in times:
                        row["times"].append((start, end))
                        if start < low - 1e-9:
                            rule = ("force before the previous edge plus the minimum input delay" if kind == "input"
                                    else "strobe before the previous edge plus the period less the maximum output delay")
                            misses.setdefault((mode, corner, clock, rule, start, low), {}).setdefault(signal, []).append(code)
                        if end > high + 1e-9:
                            rule = ("force after the previous edge plus the maximum input delay" if kind == "input"
                                    else "strobe after the next edge less the minimum output delay")
                            misses.setdefault((mode, corner, clock, rule, end, high), {}).setdefault(signal, []).append(code)
            if not delays and signal not in figures["untimed"] and codes:
                fail(f"{mode} at {corner}: {signal} has waveforms but the timer gives it no delay")

        # order in the cycle: forces, then strobes, then the clocks' rise
        first_rise = min(rise_of.values()) if rise_of else None
        if latest_force is not None and earliest_strobe is not None and not latest_force < earliest_strobe:
            fail(f"table {table_name}: an input is forced at {latest_force:g} ns, not before the first strobe at {earliest_strobe:g} ns")
        if latest_strobe is not None and first_rise is not None and not latest_strobe < first_rise:
            fail(f"table {table_name}: an output is strobed until {latest_strobe:g} ns, not before the clocks rise at {first_rise:g} ns")
        if latest_force is not None and first_rise is not None and not latest_force < first_rise:
            fail(f"table {table_name}: an input is forced at {latest_force:g} ns, not before the clocks rise at {first_rise:g} ns")

        # lockup latches: a capture in the other clock must come well before the latch opens
        for lockup in figures["lockups"]:
            times = rise_of if lockup["edge"] == "rise" else fall_of
            if lockup["clock"] not in times or lockup["flop_clock"] not in rise_of:
                fail(f"table {table_name}: no pulse of {lockup['clock']} or {lockup['flop_clock']} for lockup latch {lockup['latch']}")
                continue
            opens = times[lockup["clock"]] + lockup["opens"]
            captures = rise_of[lockup["flop_clock"]] + lockup["captures"]
            margin = opens - captures
            lockup_rows.append((mode, corner, lockup, opens, captures, margin))
            if margin < args.lockup_margin:
                fail(f"{mode} at {corner}: lockup latch {lockup['latch']} opens {margin:.3f} ns after {lockup['flop']} captures, "
                     f"under {args.lockup_margin:g} ns")

# one line for each rule missed at each time, naming the first signals that miss it
for (mode, corner, clock, rule, time, bound), signals in misses.items():
    named = [f"{signal} ({' '.join(codes)})" for signal, codes in signals.items()]
    shown = ", ".join(named[:4]) + (f" and {len(named) - 4} more" if len(named) > 4 else "")
    fail(f"{mode} at {corner}: {rule} of {clock}, {time:g} ns against {bound:.3f} ns: {shown}")

# report
print(f"protocol check of {args.protocol}")
print(f"waveform tables used: {', '.join(sorted(used_tables)) or 'none'}")
print()
for title, rows, word in (("inputs, forced after the previous edge's mean arrival at the reference register", input_rows, "forced"),
                          ("outputs, strobed between the output budget after the previous edge and the next edge", output_rows, "strobed")):
    print(title)
    print(f"{'mode':8} {'corner':6} {'clock':5} {'ports':>5} {'arrival':>8} {'min':>7} {'max':>7}   {'window (ns)':18}   {word + ' (ns)':18} {'margin':>7}")
    for key in sorted(rows, key=lambda key: (args.modes.index(key[0]), args.corners.index(key[1]), key[2])):
        mode, corner, clock, low_delay, high_delay, reference = key
        row = rows[key]
        low, high = row["window"]
        if word == "strobed":
            low_delay, high_delay = 0.0 - low_delay, 0.0 - high_delay
        if row["times"]:
            start = min(time for time, _ in row["times"])
            end = max(time for _, time in row["times"])
            times = f"{start:7.3f} .. {end:7.3f}"
            margin = f"{min(start - low, high - end):7.3f}"
        else:
            times = f"{'none':18}"
            margin = f"{'-':>7}"
        print(f"{mode:8} {corner:6} {clock:5} {len(row['signals']):5d} {row['arrival']:8.3f} {low_delay:7.3f} {high_delay:7.3f}   "
              f"{low:7.3f} .. {high:7.3f}   {times:18} {margin}")
    print()

print("clocks, each pulse against the widths that the timer requires at the worst pin")
print(f"{'mode':8} {'corner':6} {'clock':5} {'period':>6} {'rise':>6} {'fall':>6} {'high':>6} {'needs':>6} {'slack':>7} {'low':>6} {'needs':>6} {'slack':>7}")
for row in clock_rows:
    high = row.get("high", (0, 0, 0, ""))
    low = row.get("low", (0, 0, 0, ""))
    print(f"{row['mode']:8} {row['corner']:6} {row['clock']:5} {row['period']:6.2f} {row['rise']:6.2f} {row['fall']:6.2f} "
          f"{high[0]:6.2f} {high[1]:6.3f} {high[2]:7.3f} {low[0]:6.2f} {low[1]:6.3f} {low[2]:7.3f}")
print()

print(f"lockup latches, from the capture at the flop after each latch to the latch opening (early opening, late capture)")
print(f"{'mode':8} {'corner':6} {'latch':14} {'clock':5} {'opens':>7} {'flop clock':10} {'captures':>8} {'margin':>7}  flop")
for mode, corner, lockup, opens, captures, margin in lockup_rows:
    print(f"{mode:8} {corner:6} {lockup['latch']:14} {lockup['clock']:5} {opens:7.3f} {lockup['flop_clock']:10} {captures:8.3f} {margin:7.3f}  {lockup['flop']}")
print()

print("ports without a window")
for (mode, corner), figures in sessions.items():
    if corner != args.corners[0]:
        continue
    by_kind = {}
    for name, (kind, _) in figures["untimed"].items():
        by_kind.setdefault(kind, []).append(name)
    for kind, label in (("constant", "held by case analysis"), ("unread", "unread inputs"), ("tied", "outputs driven by a tie cell")):
        if by_kind.get(kind):
            print(f"{mode:8} {label}: {' '.join(sorted(by_kind[kind]))}")
print()

print("cycles")
for cycle in cycles:
    pulses = " and ".join(cycle["pulsed"]) or "no clock"
    modes = ", ".join(cycle["modes"]) or "no mode"
    print(f"  line {cycle['line']:5d} {cycle['owner']:24} {'shift ' if cycle['shift'] else ''}pulses {pulses}, in {modes}")
print()

for message in failures:
    print(f"FAIL {message}")
print("PROTOCOL FAIL" if failures else "PROTOCOL PASS")
sys.exit(1 if failures else 0)
