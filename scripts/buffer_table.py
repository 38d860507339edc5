import argparse
import collections
import os
import sys

STAGES = ["place", "cts", "grt", "route", "eco"]
ROLES = {
    "bin_leaves": "clock tree, leaves of the bin gates",
    "other_leaves": "clock tree, other leaves",
    "upper": "clock tree, upper levels",
    "balancing": "clock tree, balancing cells",
    "repair": "clock tree, repair",
}
GROUPS = {
    "sram_inputs": "SRAM inputs",
    "scan_neighbours": "scan neighbours",
    "crossings": "crossings",
    "ports": "ports",
    "rest": "the rest",
}
STEPS = {
    "buffer_ports": "port buffers",
    "port_buffers": "port buffers",
    "global_placement": "placer's timing-driven repair",
    "repair_design": "design repair",
    "setup_repair": "setup repair",
    "vote_trees": "vote loop trees",
}
LAYOUT_HEADER = "instance cell stage step kind role group root_net series".split()
POWER_HEADER = "instance cell internal_w switching_w leakage_w total_w".split()
TOP_NETS = 3

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL buffer_table: {text}")


def read_rows(path, header):
    rows = []
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != header:
            fail(f"{path} does not start with its header")
            return rows
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} not parsed: {line.rstrip()}")
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def read_power(path):
    power = {}
    for row in read_rows(path, POWER_HEADER):
        try:
            figures = [float(row[column]) for column in POWER_HEADER[2:]]
        except ValueError:
            fail(f"{path}: power of {row['instance']} not parsed")
            continue
        power[row["instance"]] = figures[-1] * 1e3
    return power


def class_of(cell):
    name = cell["instance"]
    if cell["kind"] == "tie":
        return "ties"
    if cell["kind"] == "diode":
        return "antenna diodes"
    if name.startswith("vote_tree_"):
        return "vote loop trees"
    if cell["role"]:
        return ROLES[cell["role"]]
    step = cell["step"]
    if step == "hold_repair" and cell["kind"] == "buffer":
        return f"hold repair, {GROUPS[cell['group']]}"
    title = STEPS.get(step, step.replace("_", " "))
    return title if cell["kind"] == "buffer" else f"{title}, other cells"


def literal(net):
    return f"``{net}``" if net else ""


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the layout session's chains.txt and layout.tsv, written to")
    parser.add_argument("--power", help="sign-off's power table by instance")
    parser.add_argument("--no-power", action="store_true", help="attribution only, without power")
    parser.add_argument("--layout", default="final.odb", help="the layout read, for the summary")
    parser.add_argument("--records", default="the build folder", help="the records read, for the summary")
    args = parser.parse_args()
    if not args.power and not args.no_power:
        parser.error("--power or --no-power")

    layout_file = os.path.join(args.folder, "layout.tsv")
    cells = read_rows(layout_file, LAYOUT_HEADER)
    if not cells:
        fail(f"no cells in {layout_file}")
    power = None
    if not args.no_power:
        if not os.path.isfile(args.power):
            fail(f"no power table {args.power}")
            sys.exit(1)
        power = read_power(args.power)

    # class and power of each cell
    untabled = []
    for cell in cells:
        cell["key"] = cell["instance"].replace("\\", "")
        cell["root_net"] = cell["root_net"].replace("\\", "")
        if cell["kind"] in ("spare", "macro"):
            cell["class"] = cell["kind"]
        elif cell["stage"] == "netlist":
            cell["class"] = "netlist"
        else:
            cell["class"] = class_of(cell)
        cell["power"] = 0.0
        if power is not None:
            if cell["key"] in power:
                cell["power"] = power[cell["key"]]
            else:
                untabled.append(cell["key"])
    if untabled:
        fail(f"{len(untabled)} cells are not in the power table, such as {', '.join(untabled[:3])}")
    added = [cell for cell in cells if cell["stage"] in STAGES and cell["class"] not in ("spare", "macro")]

    # every cell that the layout added
    with open(os.path.join(args.folder, "cells.tsv"), "w") as table:
        table.write("instance\tcell\tclass\tstage\tstep\troot_net\tseries\tpower_mw\n")
        for cell in sorted(added, key=lambda cell: (STAGES.index(cell["stage"]), cell["step"], cell["key"])):
            figure = f"{cell['power']:.6f}" if power is not None else ""
            table.write("\t".join([cell["key"], cell["cell"], cell["class"], cell["stage"], cell["step"],
                                   cell["root_net"], cell["series"], figure]) + "\n")

    # classes by stage and step
    classes = collections.defaultdict(list)
    for cell in added:
        classes[(cell["class"], cell["stage"], cell["step"])].append(cell)

    def mw(members):
        return f"{sum(cell['power'] for cell in members):.3f}" if power is not None else "-"

    rows = []
    for (title, stage, step), members in sorted(classes.items(), key=lambda item: (-len(item[1]), item[0])):
        series = max((int(cell["series"]) for cell in members if cell["series"]), default=None)
        nets = collections.Counter(cell["root_net"] for cell in members if cell["root_net"])
        depth = {cell["root_net"]: cell["series"] for cell in members}
        top = ", ".join(f"{literal(net)} ({count}, {depth[net]})" for net, count in nets.most_common(TOP_NETS))
        rows.append([title, stage, step, len(members), mw(members), "" if series is None else series, "", top])

    stage_rows = []
    for stage in STAGES:
        members = [cell for cell in added if cell["stage"] == stage]
        stage_rows.append([stage, len(members), mw(members)])
    stage_rows.append(["all", len(added), mw(added)])

    by_class = collections.defaultdict(list)
    for cell in cells:
        by_class[cell["class"]].append(cell)
    netlist = by_class["netlist"]
    function = netlist + added
    total_rows = [
        ["netlist after scan replacement", len(netlist), mw(netlist)],
        ["added by the layout", len(added), mw(added)],
        ["placed cells of the function", len(function), mw(function)],
        ["spare cells and their ties", len(by_class["spare"]), mw(by_class["spare"])],
        ["SRAM macros", len(by_class["macro"]), mw(by_class["macro"])],
    ]
    if power is not None:
        total_rows.append(["whole power table, filler cells included", len(power), f"{sum(power.values()):.3f}"])

    basis = f"from {args.power}" if power is not None else "not given (attribution only)"
    with open(os.path.join(args.folder, "summary.rst"), "w") as summary:
        summary.write("Cells added by the layout\n=========================\n\n")
        summary.write(
            f"The layout {args.layout} was read with the stages' records in {args.records}. Power in mW is each "
            f"cell's total at typical, {basis}, and includes the switching of its output wire. The netlist cells "
            "are those of chains.odb, the netlist after scan replacement. A buffer's net is its root net, found up "
            "through the buffers and inverters that the layout added to the first other driver or a port, and the "
            "series is the longest run of added buffers and inverters from that net to any load. A hold buffer "
            "takes the first of the groups SRAM inputs, scan neighbours, crossings, ports and the rest that one of "
            "its endpoints falls in. Steps that run in each ECO round are counted together.\n\n")
        summary.write(simple_table(["class", "stage", "step", "count", "power mW", "series", "reason",
                                    f"top {TOP_NETS} nets (buffers, series)"], rows) + "\n\n")
        summary.write("By stage\n--------\n\n")
        summary.write(simple_table(["stage", "count", "power mW"], stage_rows) + "\n\n")
        summary.write("Totals\n------\n\n")
        summary.write(simple_table(["cells", "count", "power mW"], total_rows) + "\n")

    print(open(os.path.join(args.folder, "summary.rst")).read())
    if failures:
        print(f"FAIL buffer_table: {len(failures)} failures")
        sys.exit(1)
    print("buffer_table: pass")


main()
