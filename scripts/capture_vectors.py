import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stil_protocol import ProtocolError, parse_protocol  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("protocol", help="the STIL test protocol")
parser.add_argument("memory_captures", help="the scan cells that capture SRAM outputs, one a line")
parser.add_argument("include", help="the SystemVerilog include that the capture bench reads")
parser.add_argument("--reference", default="reference", help="instance of the netlist that takes the state directly")
# The kit's flop models take their next state from this net, behind the scan multiplexer. A deposit
# on the output net is not enough, since the model's table keeps its own state and can leave a
# deposited value standing at the next edge.
parser.add_argument("--data-net", default="int_fwire_d")
args = parser.parse_args()

SETUP_MACRO = "test_setup"
SHIFT_PROCEDURE = "load_unload"


def fail(message):
    print(f"capture_vectors: {message}", file=sys.stderr)
    sys.exit(1)


try:
    with open(args.protocol) as handle:
        protocol = parse_protocol(handle.read())
except (OSError, ProtocolError) as error:
    fail(f"{args.protocol}: {error}")

signals = protocol["order"]
inputs = [name for name in signals if protocol["signals"][name] == "In"]
outputs = [name for name in signals if protocol["signals"][name] == "Out"]
for name in signals:
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?", name):
        fail(f"signal {name} is no port or port bit that the bench can drive")


def resolve(name, line):
    if name in protocol["signals"]:
        return [name]
    if name in protocol["groups"]:
        return protocol["groups"][name]
    fail(f"line {line}: {name} is no signal or group")


# The bench models three shapes of waveform: an input forced to a level, a clock pulse, and an output
# compared at one strobe. Each time must be the same in every waveform of its kind.
if len(protocol["executions"]) != 1:
    fail(f"the protocol has {len(protocol['executions'])} PatternExec blocks, not one")
timing = protocol["executions"][0].get("Timing")
if not timing or timing not in protocol["timing_blocks"]:
    fail(f"PatternExec names the timing block {timing!r}, which the protocol lacks")
times = {}
shapes = {}


def same_time(kind, value, line):
    if times.setdefault(kind, value) != value:
        fail(f"line {line}: {kind} at {value:g} ns, where another waveform has it at {times[kind]:g} ns")


for table_name, table in protocol["tables"].items():
    if table["timing"] != timing:
        continue
    same_time("period", table["period"], table["line"])
    for target, code, events, line in table["waves"]:
        letters = "".join(letter for _, letter in events)
        for signal in resolve(target, line):
            if protocol["signals"][signal] == "In" and letters in ("D", "U"):
                same_time("force", events[0][0], line)
                shape = letters
            elif protocol["signals"][signal] == "In" and letters == "DUD" and events[0][0] == 0:
                same_time("clock rise", events[1][0], line)
                same_time("clock fall", events[2][0], line)
                shape = "P"
            elif protocol["signals"][signal] == "Out" and len(events) == 3 and letters[0] + letters[2] == "XX" \
                    and letters[1] in "LHX" and events[0][0] == 0:
                same_time("strobe", events[1][0], line)
                shape = letters[1]
            else:
                fail(f"line {line}: waveform {code} of {signal} ({letters}) is not modelled by the bench")
            shapes[table_name, signal, code] = shape
for kind in ("period", "force", "clock rise", "clock fall", "strobe"):
    if kind not in times:
        fail(f"timing block {timing} has no {kind}")
if not times["force"] < times["strobe"] < times["clock rise"] < times["clock fall"] < times["period"]:
    fail("the waveforms do not force, strobe, then pulse the clocks within the period")


# Vectors as one character a signal: 0, 1 or P on an input, L, H or X on an output, # for pattern
# data and . for a signal that the vector leaves as it was.
def vectors(owner, statements, table=None, inside_shift=False):
    found = []
    for statement, body, line in statements:
        if statement == "W":
            if body not in protocol["tables"] or protocol["tables"][body]["timing"] != timing:
                fail(f"line {line}: {owner} uses waveform table {body}, which timing block {timing} lacks")
            table = body
        elif statement == "V":
            if table is None:
                fail(f"line {line}: {owner} has a vector before its waveform table")
            codes = {}
            for target, data, assign_line in body:
                members = resolve(target, assign_line)
                if len(data) != len(members):
                    fail(f"line {assign_line}: {owner} gives {target} {len(data)} values for {len(members)} signals")
                for signal, code in zip(members, data):
                    if code == "#":
                        codes[signal] = "#"
                    elif (table, signal, code) in shapes:
                        codes[signal] = {"D": "0", "U": "1"}.get(shapes[table, signal, code], shapes[table, signal, code])
                    else:
                        fail(f"line {assign_line}: {owner} gives {signal} the waveform {code}, which table {table} lacks")
            found.append((inside_shift, "".join(codes.get(name, ".") for name in inputs),
                          "".join(codes.get(name, ".") for name in outputs), line))
        elif statement == "Shift" and owner == SHIFT_PROCEDURE and not inside_shift:
            shifted, table = vectors(owner, body, table, True)
            found.extend(shifted)
        else:
            fail(f"line {line}: the statement {statement} of {owner} is not modelled by the bench")
    return found, table


procedures = {}
if SETUP_MACRO not in protocol["macros"] or len(protocol["macros"]) != 1:
    fail(f"the protocol's macros are {sorted(protocol['macros'])}, not {SETUP_MACRO} alone")
procedures[SETUP_MACRO] = vectors(SETUP_MACRO, protocol["macros"][SETUP_MACRO])[0]
for name, statements in protocol["procedures"].items():
    procedures[name] = vectors(name, statements)[0]
if SHIFT_PROCEDURE not in procedures or [shift for shift, _, _, _ in procedures[SHIFT_PROCEDURE]] != [False, True]:
    fail(f"{SHIFT_PROCEDURE} must be one vector and one Shift vector")
captures = [name for name in protocol["procedures"] if name.startswith("capture_")]
if set(protocol["procedures"]) != set(captures) | {SHIFT_PROCEDURE} or not captures:
    fail(f"the procedures are {sorted(protocol['procedures'])}, not {SHIFT_PROCEDURE} and capture_CLOCK")
for name in captures:
    clock = name[len("capture_"):]
    if clock not in inputs:
        fail(f"procedure {name} is named after {clock}, which is no input")
    if len(procedures[name]) != 1:
        fail(f"procedure {name} has {len(procedures[name])} vectors, not one")

# chains, by their scan_in bit
chains = {}
for chain_name, chain in protocol["chains"].items():
    match = re.fullmatch(r"scan_in\[([0-9]+)\]", chain.get("ScanIn", ""))
    if not match or chain.get("ScanOut") != f"scan_out[{match.group(1)}]":
        fail(f"chain {chain_name} runs from {chain.get('ScanIn')} to {chain.get('ScanOut')}, not between scan_in and scan_out bits")
    if chain.get("ScanInversion", 0) != 0:
        fail(f"chain {chain_name} is inverted, which the bench does not model")
    if len(chain["cells"]) != chain.get("length"):
        fail(f"chain {chain_name} lists {len(chain['cells'])} cells in ScanCells, and its length is {chain.get('length')}")
    chains[int(match.group(1))] = chain
if sorted(chains) != list(range(len(chains))):
    fail(f"the chains start at scan_in bits {sorted(chains)}")
cells = {}
for index, chain in chains.items():
    for position, name in enumerate(chain["cells"]):
        if name in cells:
            fail(f"{name} stands in two chains")
        cells[name] = (index, position)

memory = set()
with open(args.memory_captures) as handle:
    for line in handle:
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if name not in cells:
            fail(f"memory capture {name} is in no chain of {args.protocol}")
        memory.add(name)
if not memory:
    fail(f"{args.memory_captures} names no cell")


def reference(name, pin):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{args.reference}.{name}.{pin}"
    if re.search(r"\s", name):
        fail(f"{name} cannot be written as a Verilog name")
    return f"{args.reference}.\\{name} .{pin}"


def literal(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


lines = [f"// made by scripts/capture_vectors.py from {args.protocol}"]
lines.append(f"localparam int NUM_INPUTS = {len(inputs)};")
lines.append(f"localparam int NUM_OUTPUTS = {len(outputs)};")
lines.append(f"localparam int CAPTURE_CHAINS = {len(chains)};")
lines.append(f"localparam int CHAIN_LENGTH [CAPTURE_CHAINS] = '{{{', '.join(str(len(chains[index]['cells'])) for index in sorted(chains))}}};")
lines.append(f"localparam int LONGEST = {max(len(chain['cells']) for chain in chains.values())};")
lines.append(f"localparam real PERIOD = {times['period']:g};")
lines.append(f"localparam real FORCE_TIME = {times['force']:g};")
lines.append(f"localparam real STROBE_TIME = {times['strobe']:g};")
lines.append(f"localparam real CLOCK_RISE = {times['clock rise']:g};")
lines.append(f"localparam real CLOCK_FALL = {times['clock fall']:g};")
lines.append("")
lines.append("logic [NUM_INPUTS-1:0] protocol_in;")
lines.append("logic [NUM_INPUTS-1:0] reference_in;")
lines.append("wire [NUM_OUTPUTS-1:0] protocol_out;")
lines.append("wire [NUM_OUTPUTS-1:0] reference_out;")
for index, name in enumerate(inputs):
    lines.append(f"assign {name} = protocol_in[{index}];")
    lines.append(f"assign {args.reference}_{name} = reference_in[{index}];")
for index, name in enumerate(outputs):
    lines.append(f"assign protocol_out[{index}] = {name};")
    lines.append(f"assign reference_out[{index}] = {args.reference}_{name};")
lines.append("")
lines.append("string input_name [NUM_INPUTS] = '{" + ", ".join(literal(name) for name in inputs) + "};")
lines.append("string output_name [NUM_OUTPUTS] = '{" + ", ".join(literal(name) for name in outputs) + "};")
lines.append("string capture_procedures [$] = '{" + ", ".join(literal(name) for name in captures) + "};")
lines.append("")
lines.append("typedef struct {")
lines.append("  bit shift;")
lines.append("  string inputs;")
lines.append("  string outputs;")
lines.append("  int line;")
lines.append("} protocol_vector;")
lines.append("protocol_vector procedure_vectors [string][$];")
lines.append("")
lines.append("function automatic void read_procedures();")
for name, found in procedures.items():
    for shift, input_codes, output_codes, line in found:
        lines.append(f"  procedure_vectors[{literal(name)}].push_back('{{{int(shift)}, {literal(input_codes)}, {literal(output_codes)}, {line}}});")
lines.append("endfunction")
lines.append("")
lines.append("string cell_name [CAPTURE_CHAINS][LONGEST];")
lines.append("bit memory_capture [CAPTURE_CHAINS][LONGEST];")
lines.append("logic reference_q [CAPTURE_CHAINS][LONGEST];")
lines.append("logic reference_state [CAPTURE_CHAINS][LONGEST];")
lines.append("")
lines.append("function automatic void name_chain_cells();")
for name, (index, position) in cells.items():
    lines.append(f"  cell_name[{index}][{position}] = {literal(name)};")
for name in sorted(memory):
    index, position = cells[name]
    lines.append(f"  memory_capture[{index}][{position}] = 1'b1;")
lines.append("endfunction")
lines.append("")
lines.append("task automatic hold_reference_data();")
for name, (index, position) in cells.items():
    lines.append(f"  force {reference(name, args.data_net)} = reference_state[{index}][{position}];")
lines.append("endtask")
lines.append("")
lines.append("task automatic release_reference_data();")
for name, (index, position) in cells.items():
    lines.append(f"  release {reference(name, args.data_net)};")
lines.append("endtask")
lines.append("")
lines.append("function automatic void read_reference();")
for name, (index, position) in cells.items():
    lines.append(f"  reference_q[{index}][{position}] = {reference(name, 'Q')};")
lines.append("endfunction")

with open(args.include + ".new", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(args.include + ".new", args.include)
print(f"capture_vectors: {len(inputs)} inputs, {len(outputs)} outputs, {len(cells)} cells in {len(chains)} chains, "
      f"{len(memory)} memory captures, procedures {', '.join(procedures)}")
