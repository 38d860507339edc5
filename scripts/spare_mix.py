#!/usr/bin/env python3
"""Cell kinds of the control logic in a synthesized netlist, from which the spare cluster is chosen.

A logic cell belongs to a unit when it lies in the input cone of one of the unit's registers, traced
back through logic to registers, ports and macros. Synthesis flattens the logic and keeps only the
registers' names, so the cones stand in for the hierarchy.
"""
import argparse
import collections
import re
import sys

UNITS = ["u_pass_control", "u_vote_head", "u_coarse_scan", "u_segment_out", "u_ahb_slave",
         "u_config_cdc", "u_status_cdc", "u_reset_sync", "u_hit_writer"]
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
REGISTER = re.compile(r"sg13g2_(s?dfr|dl|slgcp|lgcp)")

# kinds by master, drive strength dropped
KINDS = [
    ("two-input NAND", r"nand2b?"),
    ("two-input NOR", r"nor2b?"),
    ("inverter", r"inv"),
    ("two-input multiplexer", r"mux2"),
    ("four-input multiplexer", r"mux4"),
    ("exclusive OR", r"x(n)?or2"),
    ("and-or-invert, two and two (a22oi)", r"a22oi"),
    ("and-or-invert, two and one (a21oi)", r"(a21oi|a221oi|a21boi|a211oi)"),
    ("or-and-invert (o21ai)", r"(o21ai|o211ai|o21boi|o22ai)"),
    ("and-or, or-and", r"(a21o|a22o|a221o|o21a|a211o)"),
    ("two-input AND, OR", r"(and2|or2)"),
    ("three- and four-input gates", r"(nand3b?|nand4|nor3|nor4|and3|and4|or3|or4|xnor3|xor3)"),
    ("buffer", r"buf"),
    ("tie", r"tie(hi|lo)"),
    ("flop", r"s?dfr\w*"),
    ("clock gate", r"s?lgcp"),
]


def kind_of(master):
    name = re.sub(r"^sg13g2_", "", master)
    name = re.sub(r"_\d+$", "", name)
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return "other (" + name + ")"


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\").strip()
        pins = {}
        for pin_match in pin.finditer(body):
            net = pin_match.group(2).strip().lstrip("\\").strip()
            if net:
                pins[pin_match.group(1)] = net
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"spare_mix: no cell found in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS or master.startswith("RM_"):
                driver.setdefault(net, name)

    owner = collections.defaultdict(set)
    registers = collections.Counter()
    for name, (master, pins) in cells.items():
        unit = name.split(".")[0]
        if unit not in UNITS or not REGISTER.match(master):
            continue
        registers[unit] += 1
        owner[name].add(unit)
        pending = [net for pin_name, net in pins.items() if pin_name not in OUTPUTS and pin_name != "CLK"]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                continue
            source_master, source_pins = cells[source]
            if REGISTER.match(source_master) or source_master.startswith("RM_"):
                continue
            owner[source].add(unit)
            pending.extend(net for pin_name, net in source_pins.items() if pin_name not in OUTPUTS)

    if not owner:
        sys.exit("spare_mix: no register of the control units found")
    missing = [unit for unit in UNITS if not registers[unit]]
    if missing:
        sys.exit("spare_mix: no register found for " + ", ".join(missing))

    kinds = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, units in owner.items():
        kind = kind_of(cells[name][0])
        kinds[kind] += 1
        for unit in units:
            by_unit[unit][kind] += 1

    total = sum(kinds.values())
    logic = sum(count for kind, count in kinds.items() if kind not in ("flop", "clock gate", "tie"))
    print(f"netlist {args.netlist}")
    print(f"control units {' '.join(UNITS)}")
    print(f"cells {total}, of which logic {logic}, registers {sum(registers.values())}")
    print()
    print(f"{'kind':40s} {'cells':>6s} {'of logic':>9s}")
    for kind, count in kinds.most_common():
        share = f"{100.0 * count / logic:8.1f}%" if kind not in ("flop", "clock gate", "tie") else ""
        print(f"{kind:40s} {count:6d} {share:>9s}")
    print()
    print("by unit (cells in the cones of several units count in each)")
    for unit in UNITS:
        top = ", ".join(f"{kind} {count}" for kind, count in by_unit[unit].most_common(6))
        print(f"  {unit}: {sum(by_unit[unit].values())} cells; {top}")


if __name__ == "__main__":
    main()
