#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_compare.py  Port slacks of a timing view against its netlist
# ---------------------------------------------------------------------------

import argparse
import sys

SIDES = ("setup", "hold")

# A view's check arc counts from its clock pin, with the clock latency to
# the register inside it, so a path that the constraints bound by
# set_max_delay from the port (the resets into their synchronizers) has no
# counterpart in it. Such a side is listed with both figures and its cause,
# and not judged against the limit; every other side of the port is.
BOUND = "a max_delay bound from the port, which the view's arc, counted from its clock pin, cannot carry"


class Unreadable(Exception):
    pass


# {port: (kind, {side: slack or None}, {side: far end})}
def read_ports(path):
    ports = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "# end":
                ended = True
                continue
            fields = line.split("\t")
            if ended or len(fields) != 6 or fields[1] not in ("input", "output", "inout", "clock"):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            name, kind = fields[0], fields[1]
            try:
                slacks = {side: None if value == "none" else float(value) for side, value in zip(SIDES, fields[2:4])}
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            ports[name] = (kind, slacks, dict(zip(SIDES, fields[4:6])))
    if not ended:
        raise Unreadable(f"{path} stops before its end line")
    if not ports:
        raise Unreadable(f"{path} holds no port")
    return ports


def text(value):
    return "-" if value is None else f"{value:.2f}"


# The verdict of one port and its differences (view less netlist)
def judge(name, netlist, view, limit):
    if netlist is None or view is None:
        return "FAIL", {}, f"only in the {'view' if netlist is None else 'netlist'}", set()
    if netlist[0] != view[0]:
        return "FAIL", {}, f"{netlist[0]} in the netlist, {view[0]} in the view", set()
    if netlist[0] == "clock":
        return "clock", {}, "clock, judged through the other ports", set()
    differences = {}
    faults = []
    bounds = []
    bounded = set()
    for side in SIDES:
        mine, theirs = netlist[1][side], view[1][side]
        if mine is None and theirs is None:
            continue
        if mine is None:
            faults.append(f"{side} arc in the view, no path in the netlist")
        elif theirs is None:
            faults.append(f"{side} path in the netlist, no arc in the view")
        else:
            differences[side] = theirs - mine
            if netlist[2][side].startswith("max_delay "):
                bounded.add(side)
                bounds.append(f"{side} {differences[side]:+.2f} ps not judged, netlist path {netlist[2][side]}: {BOUND}")
            elif abs(differences[side]) > limit:
                faults.append(f"{side} {differences[side]:+.2f} ps, netlist path {netlist[2][side]}")
    if faults:
        return "FAIL", differences, "; ".join(faults + bounds), bounded
    if bounds:
        return "bound", differences, "; ".join(bounds), bounded
    if not differences:
        return "none", differences, "no path in the netlist and no arc in the view", bounded
    return "pass", differences, "", bounded


def main():
    parser = argparse.ArgumentParser(description="Compare each port's slacks through a timing view with the netlist's")
    parser.add_argument("--netlist", required=True, help="port slacks of the netlist run")
    parser.add_argument("--view", required=True, help="port slacks of the view's run")
    parser.add_argument("--name", required=True, help="the view's name in the report")
    parser.add_argument("--about", action="append", default=[], help="a line on the runs' inputs")
    parser.add_argument("--limit", type=float, required=True, help="ps that a slack may differ by")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        netlist = read_ports(args.netlist)
        view = read_ports(args.view)
    except (OSError, Unreadable) as error:
        print(f"VIEW ERROR {args.name}: {error}", file=sys.stderr)
        return 2

    rows = []
    counts = {"pass": 0, "none": 0, "clock": 0, "bound": 0, "FAIL": 0}
    worst = (0.0, "")
    for name in sorted(set(netlist) | set(view)):
        verdict, differences, note, bounded = judge(name, netlist.get(name), view.get(name), args.limit)
        counts[verdict] += 1
        for side, difference in differences.items():
            if side not in bounded and abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {side}")
        kind = (netlist.get(name) or view.get(name))[0]
        mine = netlist[name][1] if name in netlist else {}
        theirs = view[name][1] if name in view else {}
        rows.append([name, kind] + [value for side in SIDES for value in (
            text(mine.get(side)), text(theirs.get(side)), text(differences.get(side)))] + [verdict, note])

    failed = counts["FAIL"] > 0
    summary = (f"VIEW {'FAIL' if failed else 'PASS'} {args.name}: {counts['pass']} ports within {args.limit:g} ps, "
               f"{counts['none']} untimed on both sides, {counts['clock']} clock, "
               f"{counts['bound']} bound by set_max_delay and listed, {counts['FAIL']} outside; "
               f"worst judged difference {worst[0]:+.2f} ps" + (f" at {worst[1]}" if worst[1] else ""))

    heading = ["port", "kind", "setup net", "setup view", "diff", "hold net", "hold view", "diff", "verdict", "note"]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading) - 1)]
    with open(args.report, "w") as handle:
        handle.write(f"View check of {args.name}, slacks in ps, differences view less netlist\n")
        for line in args.about:
            handle.write(f"  {line}\n")
        handle.write("\n")
        for row in [heading] + rows:
            cells = [cell.ljust(width) if column in (0, 1, 8) else cell.rjust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            handle.write("  ".join(cells + [row[-1]]).rstrip() + "\n")
        handle.write("\n")
        for row in rows:
            if row[8] in ("FAIL", "bound"):
                handle.write(f"{row[8].upper()} {row[0]}: {row[9]}\n")
        handle.write(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
