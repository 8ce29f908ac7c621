#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_rerouted.py  Nets whose wiring an ECO changed, against its edit list
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

NET_START   = re.compile(r"^\s*- (\S+)")
PIN         = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Fields of each edit, after its kind
EDIT_FIELDS = {
    "net":     ["net", "reason"],
    "add":     ["instance", "cell", "reason"],
    "connect": ["instance", "pin", "net", "reason"],
    "remove":  ["instance", "cell", "reason"],
}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# DEF nets
# ---------------------------------------------------------------------------
# Each net of the NETS section as its pins, its USE and its wiring. The
# wiring is a multiset of statements, each a wire status with one path, so
# that the order in which the writer walks a net does not count.
class Net:
    def __init__(self, name):
        self.name   = name
        self.pins   = []
        self.use    = "SIGNAL"
        self.wiring = Counter()


# Everything from the first wire status to the end of the net counts, so
# that a property written among the paths changes the wiring too
def wiring_of(text):
    wiring = Counter()
    first = re.search(r"\+\s+(?:" + "|".join(WIRE_STATUS) + r")\b", text)
    if not first:
        return wiring
    status = None
    for part in re.split(r"\bNEW\b|(?=\+\s+(?:" + "|".join(WIRE_STATUS) + r")\b)", text[first.start():]):
        words = part.split()
        if len(words) >= 2 and words[0] == "+" and words[1] in WIRE_STATUS:
            status, words = words[1], words[2:]
        if words:
            wiring[status + " " + " ".join(words)] += 1
    return wiring


def read_nets(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckError(f"{path}: no single NETS section")
    declared = int(lines[starts[0]].split()[1])

    nets = {}
    index = starts[0] + 1
    while index < ends[0]:
        if not lines[index].strip():
            index += 1
            continue
        match = NET_START.match(lines[index])
        if not match:
            raise CheckError(f"{path}: cannot parse line {index + 1}: {lines[index].strip()[:80]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= ends[0]:
                raise CheckError(f"{path}: net {match.group(1)} at line {first + 1} does not end before END NETS")
        text = " ".join(lines[first:index + 1]).rstrip().rstrip(";")
        index += 1

        net = Net(plain(match.group(1)))
        head = text[match.end():]
        properties = re.search(r"\+\s+[A-Z]+\b", head)
        connections = head[:properties.start()] if properties else head
        net.pins = [(plain(instance), pin) for instance, pin in PIN.findall(connections)]
        use = re.search(r"\+\s+USE\s+([A-Z]+)", head)
        if use:
            net.use = use.group(1)
        net.wiring = wiring_of(head)
        if net.name in nets:
            raise CheckError(f"{path}: net {net.name} appears twice")
        nets[net.name] = net
    if len(nets) != declared:
        raise CheckError(f"{path}: NETS says {declared}, read {len(nets)}")
    return nets


# ---------------------------------------------------------------------------
# Edit list and neighbours
# ---------------------------------------------------------------------------
def read_table(path, what):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        rows.append((number, line.split("\t")))
    return rows


def read_edits(path):
    edits = []
    for number, fields in read_table(path, "edit list"):
        kind = fields[0]
        if kind not in EDIT_FIELDS:
            raise CheckError(f"cannot parse {path} line {number}: unknown edit {kind!r}")
        expected = EDIT_FIELDS[kind]
        if len(fields) != len(expected) + 1 or not all(field.strip() for field in fields[1:-1]):
            raise CheckError(f"cannot parse {path} line {number}: {kind} takes {len(expected)} fields "
                             f"({', '.join(expected)}), the line has {len(fields) - 1}")
        edit = dict(zip(expected, (plain(field) for field in fields[1:])))
        edit["kind"] = kind
        edits.append(edit)
    return edits


def read_neighbours(path):
    neighbours = {}
    for number, fields in read_table(path, "neighbour list"):
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise CheckError(f"cannot parse {path} line {number}: a neighbour is a net and a reason, tab-separated")
        neighbours[plain(fields[0].strip())] = fields[1].strip()
    return neighbours


# Nets that the ECO may route again, each with its first reason: nets that
# the edit list names, the nets that a reconnected pin and a removed cell's
# pins leave, and the named neighbours
def allowed_nets(edits, neighbours, base):
    pin_nets = {}
    for net in base.values():
        for instance, pin in net.pins:
            pin_nets[(instance, pin)] = net.name
    instance_nets = {}
    for (instance, pin), name in pin_nets.items():
        instance_nets.setdefault(instance, set()).add(name)

    allowed = {}
    for edit in edits:
        if edit["kind"] == "net":
            allowed.setdefault(edit["net"], "new net of the edit list")
        elif edit["kind"] == "connect":
            allowed.setdefault(edit["net"], f"edit list connects {edit['instance']}/{edit['pin']}")
            old = pin_nets.get((edit["instance"], edit["pin"]))
            if old and old != edit["net"]:
                allowed.setdefault(old, f"left by {edit['instance']}/{edit['pin']}")
        elif edit["kind"] == "remove":
            if edit["instance"] not in instance_nets:
                raise CheckError(f"the edit list removes {edit['instance']}, which no net of the base reaches")
            for name in sorted(instance_nets[edit["instance"]]):
                allowed.setdefault(name, f"pin of removed {edit['instance']}")
    touched = len(allowed)
    for name, reason in neighbours.items():
        allowed.setdefault(name, f"neighbour: {reason}")
    return allowed, touched


# A clock net is marked USE CLOCK in either layout or reaches a clock pin,
# such as a clock gate's output, which the router leaves marked as a signal
def is_clock(name, base, eco, clock_pins):
    for nets in (base, eco):
        net = nets.get(name)
        if net and (net.use == "CLOCK" or any(pin in clock_pins for _, pin in net.pins)):
            return True
    return False


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Nets whose routed wiring differs between a base and an ECO DEF")
    parser.add_argument("--base", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--neighbours", required=True, help="nets that may be routed again beside the edits, with reasons")
    parser.add_argument("--clock-pins", nargs="+", default=["CLK", "GCLK", "clk"],
                        help="pin names that make a net a clock net")
    parser.add_argument("--list", help="file that receives the rerouted nets, one a line with change and verdict")
    args = parser.parse_args()

    try:
        edits = read_edits(args.edits)
        neighbours = read_neighbours(args.neighbours)
        base = read_nets(args.base)
        eco = read_nets(args.eco)
        allowed, touched = allowed_nets(edits, neighbours, base)
    except CheckError as error:
        print(f"rerouted nets: {error}")
        sys.exit(1)

    print(f"rerouted nets, base {args.base}")
    print(f"               ECO  {args.eco}")
    print(f"edit list {args.edits}: {len(edits)} edits, {touched} nets touched")
    print(f"neighbours {args.neighbours}: {len(neighbours)} nets")
    print(f"base {len(base)} nets, ECO {len(eco)} nets")

    rows = []
    for name in sorted(set(base) | set(eco)):
        before = base[name].wiring if name in base else Counter()
        after = eco[name].wiring if name in eco else Counter()
        if name in base and name in eco and before == after:
            continue
        change = "new" if name not in base else "gone" if name not in eco else "changed"
        removed = sum((before - after).values())
        added = sum((after - before).values())
        clock = is_clock(name, base, eco, set(args.clock_pins))
        if clock:
            verdict, reason = "FAIL", "clock net"
        elif name in allowed:
            verdict, reason = "allowed", allowed[name]
        else:
            verdict, reason = "FAIL", "not in the edit list, its removed cells or the neighbours"
        rows.append((name, change, removed, added, verdict, reason))

    print("removed and added count the wire statements of a net that one layout holds and the other lacks")
    print(f"{'net':<48} {'change':<8} {'removed':>8} {'added':>8}  verdict")
    for name, change, removed, added, verdict, reason in rows:
        print(f"{name:<48} {change:<8} {removed:>8} {added:>8}  {verdict}, {reason}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# net\tchange\tverdict\treason\n")
            for name, change, _, _, verdict, reason in rows:
                handle.write(f"{name}\t{change}\t{verdict}\t{reason}\n")

    failed = [row for row in rows if row[4] == "FAIL"]
    clocks = [row for row in failed if row[5] == "clock net"]
    changes = Counter(row[1] for row in rows)
    print(f"nets rerouted {len(rows)} ({changes['new']} new, {changes['gone']} gone, {changes['changed']} changed): "
          f"{len(rows) - len(failed)} allowed, {len(failed) - len(clocks)} outside the list, {len(clocks)} clock nets")

    # A net of two or more pins that has no wiring is open
    unrouted_base = [name for name in base if len(base[name].pins) > 1 and not base[name].wiring]
    unrouted = [name for name in sorted(eco) if len(eco[name].pins) > 1 and not eco[name].wiring]
    print(f"nets of two or more pins without wiring: {len(unrouted_base)} in the base, {len(unrouted)} in the ECO")

    for name, change, _, _, _, reason in failed:
        print(f"FAIL {name}: {change}, {reason}")
    for name in unrouted:
        print(f"FAIL {name}: {len(eco[name].pins)} pins and no wiring in the ECO")
    if failed or unrouted:
        print(f"rerouted nets FAIL: {len(failed)} of {len(rows)} rerouted nets, {len(unrouted)} nets without wiring")
        sys.exit(1)
    print(f"rerouted nets PASS: {len(rows)} nets, all allowed")


if __name__ == "__main__":
    main()
