import argparse
import sys

from eco_def import LEVEL, Design, Failure, Library, microns, net_pieces, contacts, \
    pin_groups, read_changes, terminal_shapes, touches_shapes


def dead_end(piece, neighbours, patches):
    # every remaining contact lies at one end of a wire, or on one side of a via; patches only
    # widen the metal that they touch, so they join nothing
    neighbours = {other: regions for other, regions in neighbours.items() if other not in patches}
    if len(neighbours) <= 1:
        return True
    if piece.kind == "via":
        layers = {layer for regions in neighbours.values() for layer, _ in regions}
        return len(layers) <= 1
    if piece.kind == "patch":
        return False
    (x1, y1), (x2, y2) = sorted(piece.points)
    rect = piece.shapes[0][1]
    half = (rect[3] - rect[1]) // 2 if y1 == y2 else (rect[2] - rect[0]) // 2
    at_start = at_end = True
    for regions in neighbours.values():
        for _, region in regions:
            if y1 == y2:
                near_start, near_end = region[0] <= x1 + half, region[2] >= x2 - half
            else:
                near_start, near_end = region[1] <= y1 + half, region[3] >= y2 - half
            at_start = at_start and near_start
            at_end = at_end and near_end
    return at_start or at_end


def held(piece, pieces, touching):
    # Via3 and above, Metal4 and above, and the Metal3 under a Via3 stay as they are
    if piece.top_level() >= LEVEL["Via3"]:
        return True
    if piece.layer == "Metal3":
        return any(pieces[other].kind == "via" and pieces[other].top_level() >= LEVEL["Via3"]
                   for other in touching)
    return False


def prune(design, library, name, removed_terminals, added_terminals):
    pieces = net_pieces(design, library, name)
    if not pieces:
        return pieces, set(), 0
    touching = contacts(pieces)
    remaining = []
    terminals = []
    for instance, pin in design.net_pins(name):
        shapes = terminal_shapes(design, library, instance, pin)
        remaining.extend(shapes)
        if (instance, pin) not in added_terminals:
            terminals.append((f"{instance}/{pin}", shapes))
    removed_shapes = []
    for instance, pin in removed_terminals:
        removed_shapes.extend(terminal_shapes(design, library, instance, pin))

    patches = {index for index, piece in enumerate(pieces) if piece.kind == "patch"}
    keep = [touches_shapes(piece, remaining) or held(piece, pieces, touching[index])
            for index, piece in enumerate(pieces)]
    gone = set()
    floating = set()
    work = [index for index, piece in enumerate(pieces) if touches_shapes(piece, removed_shapes)]
    if not work:
        raise Failure(f"net {name}: no wiring touches the removed pins {removed_terminals}")
    while work:
        index = work.pop()
        if index in gone:
            continue
        neighbours = {other: regions for other, regions in touching[index].items() if other not in gone}
        if not dead_end(pieces[index], neighbours, patches):
            continue
        if keep[index]:
            if pieces[index].top_level() >= LEVEL["Metal3"] and not touches_shapes(pieces[index], remaining):
                floating.add(index)
            continue
        gone.add(index)
        work.extend(sorted(neighbours, reverse=True))

    # patches go with the last piece that they serve
    for index, piece in enumerate(pieces):
        if piece.kind == "patch" and index not in gone and not keep[index]:
            served = [other for other in touching[index] if pieces[other].kind != "patch"]
            if served and all(other in gone for other in served):
                gone.add(index)

    # the pins that stay must be joined exactly as before
    before = pin_groups(pieces, touching, set(range(len(pieces))), terminals)
    after = pin_groups(pieces, touching, set(range(len(pieces))) - gone, terminals)
    if before != after:
        raise Failure(f"net {name}: pruning splits its pins, {len(before)} groups before and {len(after)} after")
    if len(before) > 1:
        raise Failure(f"net {name}: its pins form {len(before)} groups before pruning: {before}")
    return pieces, gone, len(floating)


def rewrite(design, name, pieces, gone):
    start, end = design.net_ranges[name]
    routing = design.net_routing_start(name)
    dropped_lines = {pieces[index].line for index in gone}
    for line in dropped_lines:
        on_line = [index for index, piece in enumerate(pieces) if piece.line == line]
        if any(index not in gone for index in on_line):
            raise Failure(f"net {name}: line {line + 1} holds pieces that stay and pieces that go")
    # lines that keep their place are copied as they stand, only a new first or last line is written anew
    kept = [number for number in range(routing, end) if number not in dropped_lines]
    head = list(design.lines[start:routing])
    if not kept:
        head[-1] = head[-1].rstrip() + " ;"
        return head
    keyword = design.lines[routing].strip().split()[1]
    lines = head
    for number in kept:
        text = design.lines[number]
        if number == end - 1 or (number == kept[0]) != (number == routing):
            body = text.strip()
            if body.endswith(";"):
                body = body[:-1].rstrip()
            for prefix in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW "):
                if body.startswith(prefix):
                    body = body[len(prefix):]
                    break
            text = f"      + {keyword} {body} " if number == kept[0] else f"      NEW {body}"
        lines.append(text)
    lines[-1] = lines[-1].rstrip() + " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Removes the wiring that served only the pins that left a net.")
    parser.add_argument("design")
    parser.add_argument("changes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.design)
    library = Library(arguments.lef, design.dbu)
    removals = {}
    additions = {}
    for kind, net, instance, pin in read_changes(arguments.changes):
        if kind == "added":
            additions.setdefault(net, set()).add((instance, pin))
        if kind == "removed":
            if net not in design.net_ranges:
                raise Failure(f"removed pin {instance}/{pin}: no net {net}")
            if (instance, pin) in design.net_pins(net):
                raise Failure(f"{instance}/{pin} is listed as removed but is still on {net}")
            removals.setdefault(net, []).append((instance, pin))

    replaced = {}
    report = []
    total_pieces = 0
    total_floating = 0
    for net in sorted(removals):
        pieces, gone, floating = prune(design, library, net, removals[net], additions.get(net, set()))
        if not gone:
            raise Failure(f"net {net}: nothing removed for {removals[net]}")
        replaced[design.net_ranges[net][0]] = (design.net_ranges[net][1], rewrite(design, net, pieces, gone))
        lengths = {}
        vias = {}
        for index in sorted(gone):
            piece = pieces[index]
            if piece.kind == "via":
                vias[piece.layer] = vias.get(piece.layer, 0) + 1
            else:
                lengths[piece.layer] = lengths.get(piece.layer, 0) + piece.length()
        pins = " ".join(f"{instance}/{pin}" for instance, pin in removals[net])
        parts = [f"{layer} {microns(length, design.dbu):.3f} um" for layer, length in sorted(lengths.items())]
        parts += [f"{layer} {count}" for layer, count in sorted(vias.items())]
        report.append(f"{net}: {pins}: {len(gone)} pieces of {len(pieces)} removed ({', '.join(parts)}), "
                      f"{floating} floating ends")
        total_pieces += len(gone)
        total_floating += floating
    report.append(f"total: {len(removals)} nets, {total_pieces} pieces removed, {total_floating} floating ends")

    output = []
    number = 0
    while number < len(design.lines):
        if number in replaced:
            end, lines = replaced[number]
            output.extend(lines)
            number = end
        else:
            output.append(design.lines[number])
            number += 1
    sys.stdout.write("\n".join(output))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report), file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"prune: {failure}", file=sys.stderr)
        sys.exit(1)
