import re

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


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
        annotation = re.match(r"Ann\s*\{\*(.*)\*\}\Z", word, re.S)
        if annotation:
            tokens.append(("annotation", " ".join(annotation.group(1).split()), line))
        elif not (word.isspace() or word.startswith(("//", "/*"))):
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


# Annotations are passed over, but where a block asks for them, as a chain's list of cells does.
class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def skip_annotations(self):
        while self.tokens[self.index][0] == "annotation":
            self.index += 1

    def annotation(self):
        token = self.tokens[self.index]
        if token[0] != "annotation":
            return None
        self.index += 1
        return token

    def peek(self):
        self.skip_annotations()
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        self.skip_annotations()
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            raise ProtocolError(f"line {token[2]}: {wanted} expected, found {token[1] or token[0]!r}")
        self.index += 1
        return token

    def at(self, kind, value=None):
        self.skip_annotations()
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
            raise ProtocolError(f"line {line}: the statement {word} is not read by this reader")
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
        reader.fail(f"STIL version {version} is not read by this reader")
    if reader.at("{"):
        reader.take("{")
        while not reader.at("}"):
            keyword = reader.take("word")[1]
            if keyword != "Design":
                reader.fail(f"the extension {keyword} is not read by this reader")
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
                chain = {"line": chain_line, "cells": [], "latches": []}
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
                        # ScanCells holds the shift stages, and a lockup latch is named in an annotation
                        # at its place, which is the number of cells before it
                        while True:
                            note = reader.annotation()
                            if note is not None:
                                latch = re.fullmatch(r'lockup latch "([^"]+)"', note[1])
                                if not latch:
                                    raise ProtocolError(f"line {note[2]}: the annotation {note[1]!r} in chain {name} is not read")
                                chain["latches"].append((latch.group(1), len(chain["cells"])))
                                continue
                            if reader.at(";"):
                                break
                            if reader.at("word", "!"):
                                reader.take()
                            chain["cells"].append(reader.take("name")[1])
                    else:
                        reader.fail(f"the chain statement {keyword} is not read by this reader")
                    reader.take(";")
                reader.take("}")
                if name in protocol["chains"]:
                    raise ProtocolError(f"line {chain_line}: chain {name} is defined twice")
                protocol["chains"][name] = chain
            reader.take("}")
        elif block == "Timing":
            timing = reader.optional_name()
            protocol["timing_blocks"].append(timing)
            reader.take("{")
            while not reader.at("}"):
                reader.take("word", "WaveformTable")
                table_line = reader.peek()[2]
                name = reader.take("name")[1]
                table = {"line": table_line, "timing": timing, "period": None, "waves": []}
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
                        reader.fail(f"the waveform table statement {keyword} is not read by this reader")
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
                    reader.fail(f"the statement {keyword} of PatternExec is not read by this reader")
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
            raise ProtocolError(f"line {line}: the block {block} is not read by this reader")
    return protocol


