#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_short_case.py  Routed DEF with one wire copied onto another net
# ---------------------------------------------------------------------------

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PLAIN_NAME = re.compile(r"^[A-Za-z0-9_]+$")


def read_nets(lines, first, last):
    """Each net of the NETS section as its name and its first and last line."""
    nets = []
    index = first
    while index < last:
        match = NET_START.match(lines[index])
        if not match:
            sys.exit(f"cannot parse line {index + 1}: {lines[index].strip()!r}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                sys.exit(f"net {match.group(1)} at line {start + 1} does not end before END NETS")
        nets.append((match.group(1), start, index))
        index += 1
    return nets


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with one wire segment of a signal net "
                                     "added to the next routed signal net as well, which shorts the two")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M2")
    parser.add_argument("--min-length", type=int, default=1000, help="database units")
    parser.add_argument("--nets", help="file that receives the two net names, tab-separated")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"{args.def_file}: no single NETS section")
    nets = read_nets(lines, starts[0] + 1, ends[0])

    # A straight segment of the layer, both ends given, without extensions
    segment = re.compile(r"^\s*(?:\+ ROUTED|NEW) " + re.escape(args.layer) +
                         r" \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$")

    def signal(net):
        name, first, last = net
        text = " ".join(lines[first:last + 1])
        return PLAIN_NAME.match(name) and "+ USE SIGNAL" in text and "+ ROUTED" in text

    source = None
    for position, net in enumerate(nets):
        if not signal(net):
            continue
        for index in range(net[1], net[2] + 1):
            match = segment.match(lines[index])
            if not match:
                continue
            x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if abs(int(x2) - int(x1)) + abs(int(y2) - int(y1)) >= args.min_length:
                source = (position, f"( {x1} {y1} ) ( {x2} {y2} )")
                break
        if source:
            break
    if not source:
        sys.exit(f"{args.def_file}: no {args.layer} segment of {args.min_length} units or more in a signal net")

    # The copy goes in front of the first NEW statement of the next net
    target = None
    for net in nets[source[0] + 1:]:
        if not signal(net):
            continue
        for index in range(net[1], net[2] + 1):
            if lines[index].lstrip().startswith("NEW "):
                target = (net, index)
                break
        if target:
            break
    if not target:
        sys.exit(f"{args.def_file}: no routed signal net after {nets[source[0]][0]}")

    (other, _, _), insert_at = target
    owner = nets[source[0]][0]
    indent = lines[insert_at][:len(lines[insert_at]) - len(lines[insert_at].lstrip())]
    lines.insert(insert_at, f"{indent}NEW {args.layer} {source[1]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write(f"{owner}\t{other}\n")
    print(f"{args.layer} segment {source[1]} of net {owner} added to net {other}, "
          f"line {insert_at + 1} of {args.output}")


if __name__ == "__main__":
    main()
