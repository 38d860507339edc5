import argparse
import re
import sys

from eco_def import Design, Failure, Library, escaped, net_pieces, read_changes

ALLOWED = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def routing_bodies(design, name):
    # path elements of a net, without the ROUTED or NEW keyword and the closing semicolon
    start, end = design.net_ranges[name]
    routing = design.net_routing_start(name)
    if routing is None:
        return []
    bodies = []
    for number in range(routing, end):
        body = design.lines[number].strip()
        if number == end - 1:
            body = body[:-1].rstrip() if body.endswith(";") else body
        body = re.sub(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", "", body)
        if body.startswith("+"):
            raise Failure(f"net {name} in {design.path} has a property after its routing: {body}")
        bodies.append(body)
    return bodies


def spliced(design, name, bodies, whole):
    # an old net keeps its routing and gains NEW paths; a new net, or one routed anew in full,
    # keeps its pin lines and takes the new routing alone
    start, end = design.net_ranges[name]
    routing = design.net_routing_start(name)
    if routing is not None and not whole:
        lines = list(design.lines[start:end])
    else:
        lines = list(design.lines[start:end if routing is None else routing])
        lines.append(f"      + ROUTED {bodies[0]} ")
        bodies = bodies[1:]
    for index in range(len(lines) - 1, -1, -1):
        text = lines[index].rstrip()
        if text.endswith(";"):
            lines[index] = text[:-1].rstrip()
            break
    for body in bodies:
        lines.append(f"      NEW {body}")
    lines[-1] = lines[-1].rstrip() + " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copies the changed nets' new wiring from the scratch route into the pruned DEF.")
    parser.add_argument("pruned")
    parser.add_argument("scratch")
    parser.add_argument("changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--renewed", help="file of the nets that were routed anew in full, one a line")
    arguments = parser.parse_args()

    design = Design(arguments.pruned)
    scratch = Design(arguments.scratch)
    library = Library(arguments.lef, design.dbu)
    if scratch.dbu != design.dbu:
        raise Failure("the scratch DEF has other units")

    routed = {}
    for kind, net, instance, pin in read_changes(arguments.changes):
        if kind == "new":
            routed[net] = "new"
        elif kind == "added":
            routed.setdefault(net, "branch")
    if arguments.renewed:
        with open(arguments.renewed) as handle:
            for name in handle.read().split():
                routed[escaped(name)] = "renewed"
    for net, kind in routed.items():
        if net not in design.net_ranges:
            raise Failure(f"no net {net} in {arguments.pruned}")
        if net not in scratch.net_ranges:
            raise Failure(f"no net {net} in {arguments.scratch}")
        if kind == "new" and design.net_routing_start(net) is not None:
            raise Failure(f"new net {net} already has wiring in {arguments.pruned}")

    # new wiring, held to Metal1 to Metal3
    replaced = {}
    wires = []
    lengths = {}
    vias = {}
    used_vias = set()
    refused = []
    for net in sorted(routed):
        bodies = routing_bodies(scratch, net)
        if not bodies:
            raise Failure(f"net {net} has no wiring in {arguments.scratch}")
        for piece in net_pieces(scratch, library, net):
            layers = sorted({layer for layer, _ in piece.shapes})
            if any(layer not in ALLOWED for layer in layers):
                refused.append(f"{net}: {piece.kind} on {' '.join(layers)}")
                continue
            if piece.kind == "via":
                used_vias.add(piece.via)
                vias[piece.layer] = vias.get(piece.layer, 0) + 1
                x1 = min(rect[0] for _, rect in piece.shapes)
                y1 = min(rect[1] for _, rect in piece.shapes)
                x2 = max(rect[2] for _, rect in piece.shapes)
                y2 = max(rect[3] for _, rect in piece.shapes)
                wires.append((piece.layer, (x1, y1, x2, y2)))
            else:
                lengths[piece.layer] = lengths.get(piece.layer, 0) + piece.length()
                wires.append((piece.layer, piece.shapes[0][1]))
        start, end = design.net_ranges[net]
        replaced[start] = (end, spliced(design, net, bodies, routed[net] == "renewed"))
    if refused:
        raise Failure("new wiring outside Metal1 to Metal3:\n  " + "\n  ".join(refused))

    # vias that the scratch DEF defines and the pruned DEF lacks
    missing = sorted(name for name in used_vias if name not in library.vias and name not in design.vias)
    for name in missing:
        if name not in scratch.vias:
            raise Failure(f"via {name} is defined nowhere")

    output = []
    number = 0
    while number < len(design.lines):
        if number in replaced:
            end, lines = replaced[number]
            output.extend(lines)
            number = end
            continue
        line = design.lines[number]
        if missing and line.startswith("VIAS "):
            line = f"VIAS {int(line.split()[1]) + len(missing)} ;"
        if missing and line == "END VIAS":
            for name in missing:
                start, end = scratch.statements("VIAS")[name]
                output.extend(scratch.lines[start:end])
        output.append(line)
        number += 1
    if missing and "VIAS" not in design.sections:
        raise Failure(f"vias {missing} need a VIAS section, which {arguments.pruned} lacks")
    sys.stdout.write("\n".join(output))

    with open(arguments.wires, "w") as handle:
        for layer, (x1, y1, x2, y2) in wires:
            handle.write(f"{layer} {x1 / design.dbu:.3f} {y1 / design.dbu:.3f} {x2 / design.dbu:.3f} {y2 / design.dbu:.3f}\n")
    report = [f"{len(routed)} nets spliced ({sum(1 for kind in routed.values() if kind == 'new')} new, "
              f"{sum(1 for kind in routed.values() if kind == 'branch')} with a branch, "
              f"{sum(1 for kind in routed.values() if kind == 'renewed')} routed anew), {len(wires)} pieces"]
    for layer in sorted(lengths):
        report.append(f"{layer}: {lengths[layer] / design.dbu:.2f} um")
    for layer in sorted(vias):
        report.append(f"{layer}: {vias[layer]} vias")
    if missing:
        report.append(f"vias added to the VIAS section: {' '.join(missing)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report), file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"splice: {failure}", file=sys.stderr)
        sys.exit(1)
