import argparse
import csv
import json
import os
import re
import sys
import tomllib


# The sign-off command names a bench run by its plusargs, joined by commas, and a path in a plusarg by
# its last part, as in test=workload,cases=cases.
def run_name(run):
    words = []
    for word in run.split():
        key, equals, value = word.lstrip("+").partition("=")
        words.append(key + equals + os.path.basename(value) if equals else key)
    return ",".join(words)


def config(arguments):
    with open(arguments.design) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    if arguments.run not in bench["plusargs"]:
        sys.exit(f"supply_current: the bench has no run {arguments.run}; its runs are {', '.join(bench['plusargs'])}")
    settings = {"corner": arguments.corner, "workload": run_name(arguments.run)}

    # a window edge given by name must be a figure that the bench prints
    if (arguments.start is None) != (arguments.end is None):
        sys.exit("supply_current: a window needs both edges")
    if arguments.start is not None:
        text = ""
        for name in bench["files"]:
            with open(name) as source:
                text += source.read()
        for key, edge in (("from_ns", arguments.start), ("to_ns", arguments.end)):
            try:
                settings[key] = float(edge)
            except ValueError:
                if not re.search(r'"FIGURE\s+' + re.escape(edge) + r'\s', text):
                    sys.exit(f"supply_current: the bench prints no FIGURE {edge}")
                settings[key] = edge

    with open(arguments.config, "rb") as source:
        if "power" not in tomllib.load(source):
            sys.exit(f"supply_current: {arguments.config} has no [power] table")

    # A copy, because an included file cannot override keys of the [power] table.
    lines = []
    table = ""
    replaced = False
    with open(arguments.config) as source:
        for line in source.read().splitlines():
            heading = re.match(r"\s*\[+([^\]]+)\]+\s*(#.*)?$", line)
            if heading:
                table = heading.group(1).strip()
            elif table == "power" and re.match(r"\s*(corner|workload|from_ns|to_ns)\s*=", line):
                continue
            elif table == "files" and arguments.layout and re.match(r"\s*def\s*=", line):
                line = f"def = {json.dumps(arguments.layout)}"
                replaced = True
            lines.append(line)
            if heading and table == "power":
                lines += [f"{key} = {json.dumps(value)}" for key, value in settings.items()]
    if arguments.layout and not replaced:
        sys.exit(f"supply_current: {arguments.config} names no def in its [files] table")
    print("\n".join(lines))


def move_fill(arguments):
    fills = None
    with open(arguments.routed) as source:
        for line in source:
            found = re.match(r"FILLS (\d+) ;", line)
            if found:
                fills = int(found.group(1))
                break
    if not fills:
        sys.exit(f"supply_current: {arguments.routed} has no FILLS section")

    with open(arguments.grounded) as source:
        lines = source.read().splitlines()
    try:
        start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
        end = lines.index("END SPECIALNETS")
    except (StopIteration, ValueError):
        sys.exit(f"supply_current: {arguments.grounded} has no SPECIALNETS section")

    # each net's lines, split into its routed groups
    nets = {}
    order = []
    for line in lines[start + 1:end]:
        heading = re.match(r"\s*- (\S+)", line)
        if heading:
            order.append(heading.group(1))
            nets[heading.group(1)] = [[line]]
        elif not order:
            sys.exit(f"supply_current: unparsed line after SPECIALNETS: {line}")
        elif re.match(r"\s*\+ ROUTED ", line):
            nets[order[-1]].append([line])
        else:
            nets[order[-1]][-1].append(line)
    for name in (arguments.source, arguments.target):
        if name not in nets:
            sys.exit(f"supply_current: no special net {name}")
        if not nets[name][-1][-1].endswith(";"):
            sys.exit(f"supply_current: the net {name} does not end with ';'")

    # the fill is the one group of the source net with a shape for every fill of the routed layout
    groups = [group for group in nets[arguments.source][1:] if len(group) == fills]
    if len(groups) != 1:
        sys.exit(f"supply_current: {len(groups)} groups of {arguments.source} have {fills} shapes")
    fill = groups[0]
    for net in (nets[arguments.source], nets[arguments.target]):
        net[-1][-1] = net[-1][-1].removesuffix(";").rstrip()
    nets[arguments.source].remove(fill)
    nets[arguments.target].append(fill)
    for net in (nets[arguments.source], nets[arguments.target]):
        net[-1][-1] += " ;"

    body = [line for name in order for group in nets[name] for line in group]
    print("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"supply_current: {fills} fill shapes moved from {arguments.source} to {arguments.target}", file=sys.stderr)


def rail_current(path, layer):
    # Every cell current reaches the straps through the vias just below them, so their sum is the rail's current.
    total = 0.0
    vias = 0
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != [
            "Node0 Layer", "Node0 X location", "Node0 Y location",
            "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
        ]:
            raise ValueError(f"unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ValueError(f"line {number} has {len(row)} fields")
            if (row[0] == layer) != (row[3] == layer):
                total += abs(float(row[6]))
                vias += 1
    if not vias:
        raise ValueError(f"no via to {layer}")
    return total


def judge(directory, rail, arguments):
    name = f"{os.path.basename(os.path.normpath(directory))}/{rail.lower()}"
    run = os.path.join(directory, rail.lower())
    failures = []
    try:
        with open(run + ".toml", "rb") as source:
            power = tomllib.load(source)["power"]
    except (OSError, ValueError, KeyError) as error:
        return None, [f"{name}: no configuration with a [power] table: {error}"]
    corner = power.get("corner", "")
    supply = re.search(r"_(\d+)p(\d+)V_", corner)
    if not supply:
        return None, [f"{name}: no supply voltage in the corner name '{corner}'"]
    volts = float(f"{supply.group(1)}.{supply.group(2)}")

    try:
        with open(os.path.join(run, "report.json")) as source:
            signed = json.load(source)
    except (OSError, ValueError) as error:
        return None, [f"{name}: no sign-off report: {error}"]
    figures = signed.get("figures", {})
    checks = signed.get("checks", {})
    if "power" not in checks:
        failures.append(f"{name}: the report has no power check")
    elif checks["power"]["status"] != "pass":
        failures.append(f"{name}: the power check ended {checks['power']['status']}")
    for part in ("", "internal_", "switching_", "leakage_"):
        if f"{part}power_mw" not in figures:
            failures.append(f"{name}: the report has no figure {part}power_mw")
    if "workload_ns" not in figures:
        failures.append(f"{name}: the report has no figure workload_ns")

    # the run used the corner and workload that its configuration asked for
    totals = [item["text"] for item in checks.get("power", {}).get("items", []) if item["name"] == "total"]
    found = re.search(r"on the run (\S+), mode \S+, corner (\S+)$", totals[0]) if totals else None
    if not found:
        failures.append(f"{name}: unparsed power total {totals}")
    elif (found.group(1), found.group(2)) != (power.get("workload"), corner):
        failures.append(f"{name}: the run was {found.group(1)} at {found.group(2)}, not {power.get('workload')} at {corner}")

    # a window holds the stated number of clk cycles, so its edges were found and applied
    if "from_ns" in power and "workload_ns" in figures:
        expected = arguments.cycles * arguments.period
        if abs(figures["workload_ns"] - expected) > arguments.period:
            failures.append(
                f"{name}: the window is {figures['workload_ns']:.1f} ns, not {arguments.cycles} cycles of {arguments.period} ns"
            )

    # Only this rail is read. The other carries the fill, on which the grid check gives no verdict.
    result = {"corner": corner, "volts": volts, "workload": power.get("workload"), "figures": figures}
    items = [item for item in checks.get("ir", {}).get("items", []) if item["name"] == f"drop/{rail}"]
    value = re.match(r"(-?[0-9.]+) %", items[0]["text"]) if items else None
    if not items:
        failures.append(f"{name}: no static drop on {rail}")
    elif items[0]["status"] != "pass":
        failures.append(f"{name}: the drop on {rail} ended {items[0]['status']}: {items[0]['text']}")
    elif not value:
        failures.append(f"{name}: unparsed ir item {items[0]['name']}: {items[0]['text']}")
    else:
        result["drop_pct"] = float(value.group(1))
        result["drop_mv"] = result["drop_pct"] * volts * 10
        result["where"] = items[0]["text"].split(" at ", 1)[-1]
        if result["drop_pct"] > arguments.limit:
            failures.append(f"{name}: the drop on {rail} is {result['drop_pct']:.3f}%, over {arguments.limit}%")

    layer = None
    for note in checks.get("ir", {}).get("notes", []):
        fed = re.search(rf"\b{rail} over its \d+ pin shapes on ([^;,\s]+)", note)
        if fed:
            layer = fed.group(1)
    if layer is None:
        failures.append(f"{name}: the ir check names no layer of the {rail} pins")
        return result, failures
    try:
        result["current_ma"] = rail_current(os.path.join(run, "ir", f"{rail}.current.csv"), layer) * 1000
    except (OSError, ValueError) as error:
        failures.append(f"{name}: no current for {rail}: {error}")
        return result, failures

    # the solver's current must be the power over the corner's supply, or the voltage is not the corner's
    if "power_mw" in figures:
        expected = figures["power_mw"] / volts
        if abs(result["current_ma"] - expected) > 0.01 * expected:
            failures.append(
                f"{name}: {rail} carries {result['current_ma']:.2f} mA, not {expected:.2f} mA "
                f"({figures['power_mw']:.2f} mW at {volts} V)"
            )
    return result, failures


def report(arguments):
    failures = []
    cases = []
    for directory in arguments.cases:
        rails = {}
        for rail in ("VDD", "VSS"):
            run, found = judge(directory, rail, arguments)
            failures += found
            if run:
                rails[rail] = run
        name = os.path.basename(os.path.normpath(directory))

        # both runs must have drawn the same power, so the fill counts alike on either rail
        powers = [run["figures"]["power_mw"] for run in rails.values() if "power_mw" in run["figures"]]
        if len(powers) == 2 and abs(powers[0] - powers[1]) > 0.001 * max(powers):
            failures.append(f"{name}: the two runs drew {powers[0]:.3f} and {powers[1]:.3f} mW")
        corners = {run["corner"] for run in rails.values()}
        if len(corners) > 1:
            failures.append(f"{name}: the two runs are at {' and '.join(sorted(corners))}")
        if rails:
            cases.append((name, rails))

    print(f"{'case':16s} {'corner':16s} {'power':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s}"
          f" {'VDD':>8s} {'VSS':>8s} {'VDD drop':>16s} {'VSS drop':>16s}")
    print(f"{'':16s} {'':16s} {'mW':>8s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mA':>8s} {'mA':>8s} {'mV, %':>16s} {'mV, %':>16s}")
    for name, rails in cases:
        first = next(iter(rails.values()))
        figures = first["figures"]
        powers = [f"{figures[key]:9.4f}" if key in figures else f"{'-':>9s}" for key in
                  ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
        total = f"{figures['power_mw']:8.2f}" if "power_mw" in figures else f"{'-':>8s}"
        currents = []
        drops = []
        for rail in ("VDD", "VSS"):
            run = rails.get(rail, {})
            currents.append(f"{run['current_ma']:8.2f}" if "current_ma" in run else f"{'-':>8s}")
            drops.append(f"{run['drop_mv']:7.2f} {run['drop_pct']:7.3f}%" if "drop_pct" in run else f"{'-':>16s}")
        print(f"{name:16s} {first['corner']:16s} {total} {' '.join(powers)} {' '.join(currents)} {' '.join(drops)}")
    print()
    for name, rails in cases:
        for rail, run in rails.items():
            if "workload_ns" in run["figures"]:
                line = f"{name}/{rail.lower()}: {run['workload']} over {run['figures']['workload_ns']:.1f} ns at {run['volts']} V"
                if "where" in run:
                    line += f", worst {rail} drop at {run['where']}"
                print(line)
    print("rail currents are the sums over the vias below the supply pins in ir/VDD.current.csv and ir/VSS.current.csv")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"supply_current: {len(failures)} failures")
    print(f"supply_current: pass, every drop within {arguments.limit}% per rail")


parser = argparse.ArgumentParser(description="supply current and static drop per rail at each corner")
commands = parser.add_subparsers(dest="command", required=True)
making = commands.add_parser("config", help="print a copy of the sign-off configuration for one corner and bench run")
making.add_argument("config")
making.add_argument("design")
making.add_argument("corner", help="the sign-off corner")
making.add_argument("run", help="the bench run's plusargs, as design.json lists them")
making.add_argument("--from", dest="start", help="the window's start in ns, or a FIGURE that the run prints")
making.add_argument("--to", dest="end", help="the window's end in ns, or a FIGURE that the run prints")
making.add_argument("--def", dest="layout", help="the layout to read, in place of the configuration's")
making.set_defaults(action=config)
moving = commands.add_parser("move-fill", help="print a copy of the DEF with grounded fill whose fill hangs on another net")
moving.add_argument("routed", help="the routed DEF, whose FILLS section gives the number of fill shapes")
moving.add_argument("grounded", help="the DEF whose fill is stripes of the source net")
moving.add_argument("source")
moving.add_argument("target")
moving.set_defaults(action=move_fill)
reading = commands.add_parser("report", help="judge the sign-off runs of each case, DIR/vdd and DIR/vss beside their copies")
reading.add_argument("cases", nargs="+", metavar="DIR")
reading.add_argument("--period", type=float, required=True, help="clk period in ns")
reading.add_argument("--cycles", type=int, required=True, help="clk cycles in a run's window")
reading.add_argument("--limit", type=float, required=True, help="static drop limit in percent of the supply")
reading.set_defaults(action=report)
arguments = parser.parse_args()
arguments.action(arguments)
