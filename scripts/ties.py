import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import SEQUENTIAL, SRAM, Failure, Netlist  # noqa: E402

TIES = {"sg13g2_tiehi": ("L_HI", "high"), "sg13g2_tielo": ("L_LO", "low")}
RESET_PINS = {"RESET_B", "SET_B"}
FANOUT_BINS = [(1, 1, "1"), (2, 2, "2"), (3, 4, "3-4"), (5, 8, "5-8"), (9, None, "9+")]


# kind of a tied pin, and the row that counts it
def kind_of(netlist, level, name, pin):
    if name is None:
        return "output ports", "port " + re.sub(r"\[\d+\]$", "", pin)
    cell = netlist.cells[name]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if SRAM.match(cell):
        return "SRAM pins", f"{bus} of the SRAMs"
    if SEQUENTIAL.match(cell) and pin in RESET_PINS and level == "high":
        return "unused resets", f"{pin} of {cell}"
    return "other constants", f"{bus} of {cell}"


def count(path):
    netlist = Netlist(path)

    literal = [
        (name, pin)
        for name, pins in netlist.pins.items()
        for pin, nets in pins.items()
        if any(bit.startswith("constant") for bit in nets)
    ]
    if literal:
        raise Failure(f"{len(literal)} pins are tied by a constant in the netlist, not by a tie cell, such as {literal[:3]}")

    ties = {name: cell for name, cell in netlist.cells.items() if cell in TIES}
    if not ties:
        raise Failure(f"{path}: no tie cells")

    rows = collections.defaultdict(lambda: {"high": 0, "low": 0, "ties": set()})
    kinds = collections.defaultdict(lambda: {"high": 0, "low": 0})
    fanout = collections.defaultdict(lambda: collections.Counter())
    for name, cell in ties.items():
        pin, level = TIES[cell]
        net = netlist.output(name, pin)
        loads = netlist.loads.get(net, []) if net else []
        if not loads:
            raise Failure(f"tie {name} drives nothing")
        tie_kinds = set()
        for load, load_pin in loads:
            kind, row = kind_of(netlist, level, load, load_pin)
            rows[(kind, row)][level] += 1
            rows[(kind, row)]["ties"].add(name)
            kinds[kind][level] += 1
            tie_kinds.add(kind)
        size = next(label for low, high, label in FANOUT_BINS if len(loads) >= low and (high is None or len(loads) <= high))
        tie_kind = tie_kinds.pop() if len(tie_kinds) == 1 else "mixed"
        fanout[(tie_kind, level)][size] += 1
        fanout[(tie_kind, level)]["pins"] += len(loads)
        fanout[(tie_kind, level)]["ties"] += 1

    # the same pins counted from the loads' side
    tie_nets = {netlist.output(name, TIES[cell][0]) for name, cell in ties.items()}
    tied = sum(len(netlist.loads.get(net, [])) for net in tie_nets)
    pins = sum(entry["high"] + entry["low"] for entry in kinds.values())
    histogram_pins = sum(entry["pins"] for entry in fanout.values())
    if not tied == pins == histogram_pins:
        raise Failure(f"tied pins do not add up: {tied} on tie nets, {pins} by kind, {histogram_pins} by fanout")

    lines = [f"netlist {path}", ""]
    high = sum(1 for cell in ties.values() if cell == "sg13g2_tiehi")
    lines.append(f"tie cells {len(ties)} ({high} sg13g2_tiehi, {len(ties) - high} sg13g2_tielo), tied pins {tied}")
    lines.append("")
    lines.append(f"{'tied pins by kind':44} {'high':>6} {'low':>6} {'ties':>6}")
    order = ["unused resets", "SRAM pins", "output ports", "other constants"]
    for kind in order:
        if kind not in kinds:
            continue
        names = set().union(*(entry["ties"] for (row_kind, _), entry in rows.items() if row_kind == kind))
        lines.append(f"{kind:44} {kinds[kind]['high']:6d} {kinds[kind]['low']:6d} {len(names):6d}")
        for (row_kind, row), entry in sorted(rows.items()):
            if row_kind == kind:
                lines.append(f"  {row:42} {entry['high']:6d} {entry['low']:6d} {len(entry['ties']):6d}")
    lines.append(f"{'total':44} {sum(k['high'] for k in kinds.values()):6d} {sum(k['low'] for k in kinds.values()):6d} {len(ties):6d}")
    lines.append("")
    labels = [label for _, _, label in FANOUT_BINS]
    lines.append(f"{'ties by pins driven':28} " + " ".join(f"{label:>6}" for label in labels) + f" {'ties':>6} {'pins':>6}")
    for kind in order + ["mixed"]:
        for level in ("high", "low"):
            entry = fanout.get((kind, level))
            if entry:
                lines.append(
                    f"{kind + ', ' + level:28} " + " ".join(f"{entry[label]:6d}" for label in labels)
                    + f" {entry['ties']:6d} {entry['pins']:6d}"
                )
    totals = collections.Counter()
    for entry in fanout.values():
        totals.update(entry)
    lines.append(f"{'total':28} " + " ".join(f"{totals[label]:6d}" for label in labels) + f" {totals['ties']:6d} {totals['pins']:6d}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ties.py NETLIST")
    try:
        text = count(sys.argv[1])
    except Failure as failure:
        sys.exit(f"ties: {failure}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
