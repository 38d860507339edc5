import argparse
import json
import re
import sys
import tomllib


def config(arguments):
    with open(arguments.design) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    if arguments.run not in bench["plusargs"]:
        sys.exit(f"test_power: the bench has no run {arguments.run}; its runs are {', '.join(bench['plusargs'])}")
    workload = ",".join(word.lstrip("+") for word in arguments.run.split())

    # a window edge given by name must be a figure that the bench prints
    text = ""
    for name in bench["files"]:
        with open(name) as source:
            text += source.read()
    window = {}
    for key, edge in (("from_ns", arguments.start), ("to_ns", arguments.end)):
        try:
            window[key] = float(edge)
        except ValueError:
            if not re.search(r'"FIGURE\s+' + re.escape(edge) + r'\s', text):
                sys.exit(f"test_power: the bench prints no FIGURE {edge}")
            window[key] = edge

    with open(arguments.config, "rb") as source:
        if "power" not in tomllib.load(source):
            sys.exit(f"test_power: {arguments.config} has no [power] table")

    # A copy, because an included file cannot override the workload of the [power] table.
    lines = []
    table = ""
    with open(arguments.config) as source:
        for line in source.read().splitlines():
            heading = re.match(r"\s*\[+([^\]]+)\]+\s*(#.*)?$", line)
            if heading:
                table = heading.group(1).strip()
            elif table == "power" and re.match(r"\s*(workload|from_ns|to_ns)\s*=", line):
                continue
            lines.append(line)
            if heading and table == "power":
                lines += [f"{key} = {json.dumps(value)}" for key, value in [("workload", workload), *window.items()]]
    print("\n".join(lines))


def report(arguments):
    try:
        with open(arguments.report) as source:
            result = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"test_power: no sign-off report: {error}")
    figures = result.get("figures", {})
    checks = result.get("checks", {})
    failures = []
    for check in ("power", "ir"):
        if check not in checks:
            failures.append(f"the report has no {check} check")
        elif checks[check]["status"] != "pass":
            failures.append(f"the {check} check ended {checks[check]['status']}")
    for figure in ("power_mw", "workload_ns"):
        if figure not in figures:
            failures.append(f"the report has no figure {figure}")

    # the window holds the stated number of clk cycles, so the edges were found and applied
    if "workload_ns" in figures:
        expected = arguments.cycles * arguments.period
        if abs(figures["workload_ns"] - expected) > arguments.period:
            failures.append(
                f"the window is {figures['workload_ns']:.1f} ns, not {arguments.cycles} cycles of {arguments.period} ns"
            )

    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item["name"])
        if not found:
            continue
        value = re.match(r"(-?[0-9.]+) %", item["text"])
        if not value:
            failures.append(f"unparsed ir item {item['name']}: {item['text']}")
            continue
        drops[found.group(1)] = (float(value.group(1)), item["text"])
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            failures.append(f"no static drop on {rail}")

    if "power_mw" in figures:
        print(f"test power: {figures['power_mw']:.2f} mW over {figures.get('workload_ns', 0):.1f} ns at the typical corner")
        for part in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
            key = f"{part}_power_mw"
            if key in figures:
                print(f"  {part:14s} {figures[key]:8.2f} mW")
    for rail, (drop, text) in sorted(drops.items()):
        print(f"static drop on {rail}: {text}")
        if drop > arguments.limit:
            failures.append(f"the drop on {rail} is {drop:.3f}%, over {arguments.limit}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"test_power: {len(failures)} failures")
    print("test_power: pass")


parser = argparse.ArgumentParser(description="power and static drop of a running memory self-test")
commands = parser.add_subparsers(dest="command", required=True)
making = commands.add_parser("config", help="print a copy of the sign-off configuration aimed at the test's window")
making.add_argument("config")
making.add_argument("design")
making.add_argument("run", help="the bench run's plusargs, as design.json lists them")
making.add_argument("start", help="the window's start in ns, or a FIGURE that the run prints")
making.add_argument("end", help="the window's end in ns, or a FIGURE that the run prints")
making.set_defaults(action=config)
reading = commands.add_parser("report", help="judge the sign-off report of that copy")
reading.add_argument("report")
reading.add_argument("--period", type=float, required=True, help="clk period in ns")
reading.add_argument("--cycles", type=int, required=True, help="clk cycles in the window")
reading.add_argument("--limit", type=float, required=True, help="static drop limit in percent of the supply")
reading.set_defaults(action=report)
arguments = parser.parse_args()
arguments.action(arguments)
