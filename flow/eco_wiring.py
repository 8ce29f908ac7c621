# ---------------------------------------------------------------------------
# eco_wiring.py  Held wiring of an ECO, in DEF
# ---------------------------------------------------------------------------
# trim:   each net that a pin left keeps its wiring less the stub that led
#         to that pin, cut back to the nearest branch point or kept pin; a net
#         named in the avoid file loses all of its wiring
# plan:   for each pin that joined a net, the net's nearest kept pin, which
#         the branch is routed to
# splice: the new branches, routed in a scratch layout, added to the nets
# avoid:  boxes around the violations of a spliced layout, for the next pass

import argparse
import os
import re
import sys
from collections import defaultdict

LAYERS = [f"M{level}" for level in range(1, 10)]
VIA = re.compile(r"^VIA([1-9])([1-9])$")


def fail(message):
    sys.exit(f"eco wiring: {message}")


# ---------------------------------------------------------------------------
# DEF nets
# ---------------------------------------------------------------------------
def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index(";", start) + 1:end]
    nets = {}
    order = []
    for chunk in body.split(";"):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        nets[name] = chunk
        order.append(name)
    return text[:text.index(";", start) + 1], order, nets, text[end:]


def net_parts(chunk):
    """Connections, routing statements and other options of one net."""
    routed = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ |\Z)", chunk, re.S)
    statements = []
    if routed:
        statements = [" ".join(s.split()) for s in re.split(r"\bNEW\b", routed.group(1)) if s.strip()]
    head = chunk[:routed.start()] if routed else chunk
    tail = chunk[routed.end():] if routed else ""
    return head, statements, tail


def join_net(head, statements, tail):
    text = head.rstrip()
    if statements:
        text += "\n      + ROUTED " + "\n      NEW ".join(statements)
    return text + tail.rstrip() + " "


class Statement:
    """One routing statement: a segment, a via or a patch on its layer."""

    def __init__(self, text):
        self.text = text
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        if self.layer not in LAYERS:
            fail(f"unknown layer in '{text}'")
        position = 1
        if tokens[position] == "TAPER":
            position += 1
        points = []
        self.via = None
        self.patch = False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) != 2:
                    fail(f"unsupported point in '{text}'")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
            elif token == "RECT" and len(points) == 1:
                self.patch = True
                position = tokens.index(")", position) + 1
            elif VIA.match(token) and len(points) == 1:
                self.via = token
                position += 1
            else:
                fail(f"unsupported token '{token}' in '{text}'")
        if position != len(tokens):
            fail(f"unparsed statement '{text}'")
        if len(points) == 2 and not self.via and not self.patch:
            if points[0][0] != points[1][0] and points[0][1] != points[1][1]:
                fail(f"diagonal segment in '{text}'")
        elif len(points) != 1 or not (self.via or self.patch):
            fail(f"unsupported statement '{text}'")
        self.points = points

    def layers(self):
        if self.via:
            low, high = VIA.match(self.via).groups()
            if f"M{low}" != self.layer:
                fail(f"via {self.via} on layer {self.layer}")
            return [f"M{low}", f"M{high}"]
        return [self.layer]


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


class Wiring:
    """Graph of a net's wiring: nodes are (layer, x, y), edges are pieces of
    segments between attachment points, and vias between layers."""

    def __init__(self, statements):
        self.statements = [Statement(text) for text in statements]
        points = defaultdict(set)
        for statement in self.statements:
            for layer in statement.layers():
                for point in statement.points:
                    points[layer].add(point)
        self.edges = defaultdict(set)
        self.owner = {}
        for index, statement in enumerate(self.statements):
            if statement.via:
                low, high = statement.layers()
                self.link((low,) + statement.points[0], (high,) + statement.points[0], index)
            elif statement.patch:
                node = (statement.layer,) + statement.points[0]
                self.edges[node]
                self.owner.setdefault(("patch", index), node)
            else:
                start, end = statement.points
                stops = sorted(p for p in points[statement.layer] if on_segment(p, start, end))
                for first, second in zip(stops, stops[1:]):
                    self.link((statement.layer,) + first, (statement.layer,) + second, index)

    def link(self, first, second, index):
        self.edges[first].add(second)
        self.edges[second].add(first)
        self.owner.setdefault(frozenset((first, second)), index)

    def prune(self, removed_pins, kept_pins):
        """Cut the wiring back from the removed pins; returns the nodes cut."""
        def inside(node, shapes):
            layer, x, y = node
            return any(layer == l and x0 <= x <= x1 and y0 <= y <= y1 for l, x0, y0, x1, y1 in shapes)

        removed = {node for node in self.edges if inside(node, removed_pins) and not inside(node, kept_pins)}
        candidates = set().union(*(self.edges[node] for node in removed)) - removed if removed else set()
        while candidates:
            node = candidates.pop()
            alive = self.edges[node] - removed
            if len(alive) <= 1 and not inside(node, kept_pins):
                removed.add(node)
                candidates |= alive
        return removed

    def statements_without(self, removed):
        kept = []
        for index, statement in enumerate(self.statements):
            if statement.patch:
                if self.owner[("patch", index)] not in removed:
                    kept.append(statement.text)
                continue
            if statement.via:
                low, high = statement.layers()
                nodes = [(low,) + statement.points[0], (high,) + statement.points[0]]
                if not any(node in removed for node in nodes):
                    kept.append(statement.text)
                continue
            pieces = sorted(key for key, owner in self.owner.items()
                            if owner == index and isinstance(key, frozenset))
            alive = [sorted(piece) for piece in pieces if not any(node in removed for node in piece)]
            if len(alive) == len(pieces):
                kept.append(statement.text)
                continue
            for first, second in merge_pieces(alive):
                kept.append(f"{statement.layer} ( {first[1]} {first[2]} ) ( {second[1]} {second[2]} )")
        return kept


def merge_pieces(pieces):
    """Join collinear pieces of one segment that touch end to end."""
    merged = []
    for first, second in sorted(pieces):
        if merged and merged[-1][1] == first:
            merged[-1] = (merged[-1][0], second)
        else:
            merged.append((first, second))
    return merged


# ---------------------------------------------------------------------------
# Pins of the touched nets, from the edit step
# ---------------------------------------------------------------------------
def read_pins(path):
    shapes = defaultdict(list)
    members = defaultdict(set)
    moves = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin" and len(fields) == 8:
            net, pin, layer = fields[1:4]
            shapes[pin].append((layer,) + tuple(int(v) for v in fields[4:8]))
            members[net].add(pin)
        elif fields[0] == "moved" and len(fields) == 4:
            moves.append((fields[1], fields[2], fields[3]))
        else:
            fail(f"unparsed pin line: {line.strip()}")
    return shapes, members, moves


def center(shapes):
    xs = [(s[1] + s[3]) / 2 for s in shapes]
    ys = [(s[2] + s[4]) / 2 for s in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
def read_full(path):
    """Nets whose whole wiring is routed again, from the avoid file."""
    full = set()
    if path:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "full":
                full.add(fields[1])
    return full


def trim(args):
    shapes, members, moves = read_pins(args.pins)
    full = read_full(args.avoid)
    text = open(args.defin).read()
    before, order, nets, after = split_nets(text)
    report = ["net\tstatements_before\tstatements_after\tremoved"]
    for net in sorted(full):
        head, statements, tail = net_parts(nets[net])
        nets[net] = join_net(head, [], tail)
        report.append(f"{net}\t{len(statements)}\t0\twhole wiring, routed again")
    leaving = defaultdict(list)
    for source, pin, _ in moves:
        # A new cell's pin left no net, and a net that lost every pin is gone
        if source != "-" and source in nets and source not in full:
            leaving[source].append(pin)
    # Pins that joined a net get branches of their own, so the wiring is cut
    # back to the pins that were there before, even where a new cell's pin
    # now lies over a pin that left
    joined = defaultdict(set)
    for _, pin, target in moves:
        joined[target].add(pin)
    for net, pins in leaving.items():
        head, statements, tail = net_parts(nets[net])
        kept_pins = members[net] - joined[net]
        if len(kept_pins) < 2:
            remaining = []
        else:
            wiring = Wiring(statements)
            removed_shapes = [s for pin in pins for s in shapes[pin]]
            kept_shapes = [s for pin in kept_pins for s in shapes[pin]]
            cut = wiring.prune(removed_shapes, kept_shapes)
            if not cut:
                fail(f"{net}: no wiring reaches the pins that left it ({' '.join(pins)})")
            remaining = wiring.statements_without(cut)
        nets[net] = join_net(head, remaining, tail)
        dropped = [s for s in statements if s not in remaining]
        report.append(f"{net}\t{len(statements)}\t{len(remaining)}\t{' | '.join(dropped)}")
    with open(args.output, "w") as out:
        out.write(before + ";".join(nets[name] for name in order) + ";" + after)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"eco wiring: trimmed {len(leaving)} nets")


def plan(args):
    shapes, members, moves = read_pins(args.pins)
    passed = set()
    if args.avoid:
        for line in open(args.avoid):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pass":
                passed.add((fields[1], fields[2]))
    rows = ["net\tnew_pin\ttarget_pin\tdistance_um"]
    full = read_full(args.avoid)
    for net in sorted(full):
        for pin in sorted(members[net]):
            rows.append(f"{net}\t{pin}\t-\t0.000")
    for _, pin, target_net in moves:
        if target_net in full:
            continue
        if target_net == "-":
            continue
        joined = center(shapes[pin])
        others = [p for p in members[target_net] if p != pin and p not in {m[1] for m in moves if m[2] == target_net}]
        if any((target_net, p) not in passed for p in others):
            others = [p for p in others if (target_net, p) not in passed]
        # A new net has no kept pin, so all of its pins are routed together
        if not others:
            rows.append(f"{target_net}\t{pin}\t-\t0.000")
            continue
        nearest = min(others, key=lambda p: abs(center(shapes[p])[0] - joined[0]) + abs(center(shapes[p])[1] - joined[1]))
        far = center(shapes[nearest])
        distance = (abs(far[0] - joined[0]) + abs(far[1] - joined[1])) / 1000
        rows.append(f"{target_net}\t{pin}\t{nearest}\t{distance:.3f}")
    with open(args.output, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"eco wiring: {len(rows) - 1} branches planned")


def splice(args):
    routes = [line.rstrip("\n").split("\t") for line in open(args.plan)][1:]
    branch_nets = sorted({row[0] for row in routes})
    scratch = split_nets(open(args.scratch).read())[2]
    text = open(args.defin).read()
    before, order, nets, after = split_nets(text)
    report = ["net\tnew_statements\tlayers"]
    for net in branch_nets:
        _, branch, _ = net_parts(scratch[net])
        if not branch:
            fail(f"{net}: the scratch layout routed no branch")
        head, statements, tail = net_parts(nets[net])
        added = [s for s in branch if s not in statements]
        nets[net] = join_net(head, statements + added, tail)
        layers = sorted({layer for s in added for layer in Statement(s).layers()})
        report.append(f"{net}\t{len(added)}\t{' '.join(layers)}")
    with open(args.output, "w") as out:
        out.write(before + ";".join(nets[name] for name in order) + ";" + after)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"eco wiring: spliced branches of {len(branch_nets)} nets")


def near(shapes, box, reach):
    layer, x0, y0, x1, y1 = box
    return any(s[1] - reach <= x1 and s[3] + reach >= x0 and s[2] - reach <= y1 and s[4] + reach >= y0 for s in shapes)


def avoid(args):
    """Boxes around the rule violations that a routed net takes part in, and
    the kept pins where such a branch landed, which the next plan passes by."""
    plan_rows = [row.split("\t") for row in open(args.plan).read().splitlines()[1:]]
    routed = {row[0] for row in plan_rows}
    shapes, members, moves = read_pins(args.pins)
    touched = {move[0] for move in moves} | {move[2] for move in moves}
    if args.route_log:
        # Kept pins that the router found no access to, with held wiring
        # round them, are passed by in the next plan
        blocked = set(re.findall(r"No access point for (\S+)/(\w+) ", open(args.route_log).read()))
        passed = {(net, target) for net, _, target, _ in plan_rows
                  if tuple(target.replace("\\", "").rsplit("/", 1)) in {(i.replace("\\", ""), p) for i, p in blocked}}
        if not passed:
            fail(f"no kept pin to pass by in {args.route_log}")
        with open(args.output, "a") as out:
            for net, target in sorted(passed):
                out.write(f"pass\t{net}\t{target}\n")
        print(f"eco wiring: {len(passed)} landing pins without access passed by")
        return
    report = open(args.drc).read().split("violation type:")[1:]
    boxes = []
    passed = set()
    full = set()
    earlier = set()
    if os.path.exists(args.output):
        for line in open(args.output):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "box":
                earlier.add((fields[1],) + tuple(int(value) for value in fields[2:6]))
    for entry in report:
        sources = set(re.findall(r"net:(\S+)", entry))
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if not found:
            fail(f"unparsed violation: {entry.strip()}")
        x0, y0, x1, y1 = (round(float(value) * args.dbu) for value in found.groups()[:4])
        margin = round(args.margin * args.dbu)
        box = (found.group(5), x0 - margin, y0 - margin, x1 + margin, y1 + margin)
        # A violation that no routed branch takes part in, or that a pass
        # kept away from already, lies between wiring that trimming left:
        # the touched net with the fewest pins is routed again whole
        if not sources & routed or box in earlier:
            trimmed = sorted(sources & touched, key=lambda net: (len(members[net]), net))
            if trimmed:
                full.add(trimmed[0])
            continue
        boxes.append(box)
        for net, _, target, _ in plan_rows:
            if net in sources and target != "-" and near(shapes[target], box, round(0.3 * args.dbu)):
                passed.add((net, target))
    if not boxes and not full:
        fail(f"no violation in {args.drc} touches a routed or trimmed net")
    with open(args.output, "a") as out:
        for net in sorted(full):
            out.write(f"full\t{net}\n")
        for box in sorted(set(boxes)):
            out.write("box\t" + "\t".join(str(value) for value in box) + "\n")
        for net, target in sorted(passed):
            out.write(f"pass\t{net}\t{target}\n")
    print(f"eco wiring: {len(set(boxes))} places to avoid, {len(passed)} landing pins passed by, "
          f"{len(full)} nets routed again whole")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("trim")
    step.add_argument("--def", dest="defin", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--avoid")
    step.add_argument("--output", required=True)
    step.add_argument("--report", required=True)
    step.set_defaults(run=trim)
    step = steps.add_parser("plan")
    step.add_argument("--pins", required=True)
    step.add_argument("--avoid")
    step.add_argument("--output", required=True)
    step.set_defaults(run=plan)
    step = steps.add_parser("splice")
    step.add_argument("--def", dest="defin", required=True)
    step.add_argument("--scratch", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--report", required=True)
    step.set_defaults(run=splice)
    step = steps.add_parser("avoid")
    step.add_argument("--drc")
    step.add_argument("--route-log")
    step.add_argument("--plan", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--dbu", type=int, default=1000)
    step.add_argument("--margin", type=float, default=0.05)
    step.set_defaults(run=avoid)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
