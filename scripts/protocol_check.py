import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stil_protocol import ProtocolError, parse_protocol  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("protocol", help="the STIL test protocol")
parser.add_argument("figures", nargs="+",
                    help="folders of the figures that protocol_check.tcl wrote, MODE_CORNER.txt, one a set of parasitics, "
                         "each as LABEL=FOLDER")
parser.add_argument("--modes", nargs="+", default=["shift", "capture"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--lockup-margin", type=float, default=1.0, help="least time in ns from a capture to a lockup latch opening")
args = parser.parse_args()

FORCES = set("DUZNP")
EDGE_COMPARES = set("LHTV")
WINDOW_COMPARES = set("lhtv")
COMPARE_ENDS = set("Xx")
# the capture procedures are named capture_CLOCK after the clock that each pulses
SETUP_MACRO = "test_setup"
SHIFT_PROCEDURE = "load_unload"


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

# Each set of parasitics is judged alone, and a failure in any set fails the check.
extractions = []
folders = {}
for argument in args.figures:
    label, separator, folder = argument.partition("=")
    if not separator or not label or not folder or label in folders:
        fail(f"the figures {argument!r} are not given as LABEL=FOLDER with a label of their own")
        continue
    extractions.append(label)
    folders[label] = folder
sessions = {}
for extraction in extractions:
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(folders[extraction], f"{mode}_{corner}.txt")
            try:
                figures = read_figures(path)
                if figures["session"] != (mode, corner):
                    raise ProtocolError(f"{path} holds the figures of {' at '.join(figures['session'])}")
                sessions[mode, corner, extraction] = figures
            except ProtocolError as error:
                fail(f"{mode} at {corner} ({extraction}): {error}")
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
executed_timing = set()
for execution in protocol["executions"]:
    timing = execution.get("Timing")
    if not timing:
        fail(f"line {execution['line']}: PatternExec names no timing block")
    elif timing not in protocol["timing_blocks"]:
        fail(f"line {execution['line']}: PatternExec names the timing block {timing!r}, which is missing")
    else:
        executed_timing.add(timing)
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
            if protocol["tables"][body]["timing"] not in executed_timing:
                fail(f"line {line}: {owner} uses waveform table {body} of a timing block that no PatternExec names")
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
held = {mode: {name: int(value) for name, (kind, value) in sessions[mode, args.corners[0], extractions[0]]["untimed"].items()
              if kind == "constant"}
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
    cells = chain["cells"]
    if "length" not in chain or not cells:
        fail(f"line {chain['line']}: chain {name} has no length or no cells")
    elif len(cells) != chain["length"]:
        fail(f"line {chain['line']}: chain {name} lists {len(cells)} cells in ScanCells, and its length is {chain['length']}")
    for cell in cells:
        if cell in lockup_names:
            fail(f"line {chain['line']}: chain {name} lists lockup latch {cell} in ScanCells as a shift stage")
    for latch, place in chain["latches"]:
        named_lockups.setdefault(latch, []).append(name)
        if latch not in lockup_names:
            fail(f"line {chain['line']}: chain {name} names {latch} as a lockup latch after {place} cells, and the layout has no such latch")
if not protocol["chains"]:
    fail("the protocol has no scan chain")
for latch in sorted(lockup_names):
    if len(named_lockups.get(latch, [])) != 1:
        fail(f"lockup latch {latch} is named in {len(named_lockups.get(latch, []))} annotations of the chains")

# timing of every waveform in every table that a cycle uses, against each mode at each corner
input_rows = {}
output_rows = {}
misses = {}
clock_rows = []
lockup_rows = []
for (mode, corner, extraction), figures in sessions.items():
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
                fail(f"{mode} ({extraction}): the period of {name} is {clock['period']:g} ns and table {table_name}'s {period:g} ns")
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
                row = {"mode": mode, "corner": corner, "extraction": extraction, "clock": port, "code": code, "period": period, "rise": rise, "fall": fall}
                for phase, width in (("high", high), ("low", period - high)):
                    pulse = figures["pulses"].get((name, phase))
                    if pulse is None:
                        fail(f"{mode} at {corner} ({extraction}): no {phase} pulse width figure of {name}")
                        continue
                    slack = pulse["slack"] + width - pulse["width"]
                    row[phase] = (width, pulse["required"], slack, pulse["pin"])
                    if slack < 0:
                        fail(f"{mode} at {corner} ({extraction}): the {phase} phase of {port} is {width:.3f} ns, "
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
                        fail(f"{mode} at {corner} ({extraction}): {signal} has only a {'/'.join(sides)} delay on {clock}")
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
                    key = (mode, corner, extraction, clock, sides["min"]["value"], sides["max"]["value"], sides["max"]["reference"])
                    rows = input_rows if kind == "input" else output_rows
                    row = rows.setdefault(key, {"arrival": arrival, "window": (low, high), "signals": set(), "times": []})
                    row["signals"].add(signal)
                    for start, end in times:
                        row["times"].append((start, end))
                        if start < low - 1e-9:
                            rule = ("force before the previous edge plus the minimum input delay" if kind == "input"
                                    else "strobe before the previous edge plus the period less the maximum output delay")
                            misses.setdefault((mode, corner, extraction, clock, rule, start, low), {}).setdefault(signal, []).append(code)
                        if end > high + 1e-9:
                            rule = ("force after the previous edge plus the maximum input delay" if kind == "input"
                                    else "strobe after the next edge less the minimum output delay")
                            misses.setdefault((mode, corner, extraction, clock, rule, end, high), {}).setdefault(signal, []).append(code)
            if not delays and signal not in figures["untimed"] and codes:
                fail(f"{mode} at {corner} ({extraction}): {signal} has waveforms but the timer gives it no delay")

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
            lockup_rows.append((mode, corner, extraction, lockup, opens, captures, margin))
            if margin < args.lockup_margin:
                fail(f"{mode} at {corner} ({extraction}): lockup latch {lockup['latch']} opens {margin:.3f} ns after {lockup['flop']} captures, "
                     f"under {args.lockup_margin:g} ns")

# one line for each rule missed at each time, naming the first signals that miss it
for (mode, corner, extraction, clock, rule, time, bound), signals in misses.items():
    named = [f"{signal} ({' '.join(codes)})" for signal, codes in signals.items()]
    shown = ", ".join(named[:4]) + (f" and {len(named) - 4} more" if len(named) > 4 else "")
    fail(f"{mode} at {corner} ({extraction}): {rule} of {clock}, {time:g} ns against {bound:.3f} ns: {shown}")

# report, with each margin also taken as the least over the sets of parasitics
least = {}


def note(kind, mode, corner, item, extraction, margin):
    margins = least.setdefault((kind, mode, corner, item), {})
    margins[extraction] = min(margin, margins.get(extraction, margin))


def order(mode, corner, extraction):
    return args.modes.index(mode), args.corners.index(corner), extractions.index(extraction)


print(f"protocol check of {args.protocol}")
print(f"waveform tables used: {', '.join(sorted(used_tables)) or 'none'}")
print(f"parasitics: {', '.join(f'{label} ({folders[label]})' for label in extractions)}")
print()
for title, rows, word in (("inputs, forced after the previous edge's mean arrival at the reference register", input_rows, "forced"),
                          ("outputs, strobed between the output budget after the previous edge and the next edge", output_rows, "strobed")):
    print(title)
    print(f"{'mode':8} {'corner':6} {'parasitics':12} {'clock':5} {'ports':>5} {'arrival':>8} {'min':>7} {'max':>7}   "
          f"{'window (ns)':18}   {word + ' (ns)':18} {'margin':>7}")
    for key in sorted(rows, key=lambda key: (*order(*key[:3]), key[3])):
        mode, corner, extraction, clock, low_delay, high_delay, reference = key
        row = rows[key]
        low, high = row["window"]
        if word == "strobed":
            low_delay, high_delay = 0.0 - low_delay, 0.0 - high_delay
        if row["times"]:
            start = min(time for time, _ in row["times"])
            end = max(time for _, time in row["times"])
            times = f"{start:7.3f} .. {end:7.3f}"
            margin = min(start - low, high - end)
            note(word, mode, corner, clock, extraction, margin)
            margin = f"{margin:7.3f}"
        else:
            times = f"{'none':18}"
            margin = f"{'-':>7}"
        print(f"{mode:8} {corner:6} {extraction:12} {clock:5} {len(row['signals']):5d} {row['arrival']:8.3f} {low_delay:7.3f} "
              f"{high_delay:7.3f}   {low:7.3f} .. {high:7.3f}   {times:18} {margin}")
    print()

print("clocks, each pulse against the widths that the timer requires at the worst pin")
print(f"{'mode':8} {'corner':6} {'parasitics':12} {'clock':5} {'period':>6} {'rise':>6} {'fall':>6} {'high':>6} {'needs':>6} {'slack':>7} "
      f"{'low':>6} {'needs':>6} {'slack':>7}")
for row in sorted(clock_rows, key=lambda row: (*order(row["mode"], row["corner"], row["extraction"]), row["clock"])):
    high = row.get("high", (0, 0, 0, ""))
    low = row.get("low", (0, 0, 0, ""))
    for phase in ("high", "low"):
        if phase in row:
            note(f"{phase} phase", row["mode"], row["corner"], row["clock"], row["extraction"], row[phase][2])
    print(f"{row['mode']:8} {row['corner']:6} {row['extraction']:12} {row['clock']:5} {row['period']:6.2f} {row['rise']:6.2f} "
          f"{row['fall']:6.2f} {high[0]:6.2f} {high[1]:6.3f} {high[2]:7.3f} {low[0]:6.2f} {low[1]:6.3f} {low[2]:7.3f}")
print()

print(f"lockup latches, from the capture at the flop after each latch to the latch opening (early opening, late capture)")
print(f"{'mode':8} {'corner':6} {'parasitics':12} {'latch':14} {'clock':5} {'opens':>7} {'flop clock':10} {'captures':>8} {'margin':>7}  flop")
for mode, corner, extraction, lockup, opens, captures, margin in sorted(lockup_rows, key=lambda row: (*order(*row[:3]), row[3]["latch"])):
    note("lockup", mode, corner, lockup["latch"], extraction, margin)
    print(f"{mode:8} {corner:6} {extraction:12} {lockup['latch']:14} {lockup['clock']:5} {opens:7.3f} {lockup['flop_clock']:10} "
          f"{captures:8.3f} {margin:7.3f}  {lockup['flop']}")
print()

print("least margin of each figure over the parasitics (ns)")
print(f"{'figure':12} {'mode':8} {'corner':6} {'item':14} " + " ".join(f"{label:>12}" for label in extractions) + f" {'least':>8}")
kinds = ["forced", "strobed", "high phase", "low phase", "lockup"]
for key in sorted(least, key=lambda key: (kinds.index(key[0]), args.modes.index(key[1]), args.corners.index(key[2]), key[3])):
    kind, mode, corner, item = key
    margins = least[key]
    values = " ".join(f"{margins[label]:12.3f}" if label in margins else f"{'none':>12}" for label in extractions)
    if set(margins) != set(extractions):
        fail(f"{mode} at {corner}: the {kind} margin of {item} is missing from some parasitics")
    print(f"{kind:12} {mode:8} {corner:6} {item:14} {values} {min(margins.values()):8.3f}")
print()

print("ports without a window")
for (mode, corner, extraction), figures in sessions.items():
    if corner != args.corners[0] or extraction != extractions[0]:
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
