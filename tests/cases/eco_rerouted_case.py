#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_rerouted_case.py  Routed DEFs with nets' wiring changed or removed
# ---------------------------------------------------------------------------

import argparse
import re
import sys

NET_START  = re.compile(r"^\s*- (\S+)")
PLAIN_NAME = re.compile(r"^[A-Za-z0-9_]+$")
SEGMENT    = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M[2-4] \( )(\d+)( \d+ \) \( (?:\d+|\*) (?:\d+|\*) \)\s*)$")
CLOCK_PINS = ("CLK", "GCLK", "clk")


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
    parser = argparse.ArgumentParser(description="Copy a routed DEF with the first straight M2 to M4 segment of "
                                     "five nets moved by one database unit: a clock net, and four signal nets "
                                     "for the edit list's connection, a removed cell, the neighbour list and none")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--edits", required=True, help="edit list written for the case")
    parser.add_argument("--neighbours", required=True, help="neighbour list written for the case")
    parser.add_argument("--open", required=True, help="second copy, in which the connected net has lost its wiring")
    parser.add_argument("--nets", required=True, help="file that receives the untouched, the clock and the connected net, "
                        "tab-separated")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"{args.def_file}: no single NETS section")
    nets = read_nets(lines, starts[0] + 1, ends[0])

    def segment_of(net):
        name, first, last = net
        for index in range(first, last + 1):
            if SEGMENT.match(lines[index]):
                return index
        return None

    def kind_of(net):
        name, first, last = net
        text = " ".join(lines[first:last + 1])
        connections = text.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        if "+ USE CLOCK" in text:
            return "clock"
        if (PLAIN_NAME.match(name) and "+ USE SIGNAL" in text and len(pins) >= 2
                and not any(pin in CLOCK_PINS or instance == "PIN" for instance, pin in pins)):
            return "signal"
        return None

    def instances_of(net):
        text = " ".join(lines[net[1]:net[2] + 1]).split("+", 1)[0]
        return [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", text)]

    # The first clock net and the first four plain signal nets with a
    # segment, none of which shares a cell with the net of the removed cell
    chosen = {"clock": [], "signal": []}
    for net in nets:
        kind = kind_of(net)
        if not kind or len(chosen[kind]) >= (1 if kind == "clock" else 4) or segment_of(net) is None:
            continue
        if chosen["signal"] and set(instances_of(net)) & set(instances_of(chosen["signal"][0])):
            continue
        chosen[kind].append(net)
    if len(chosen["clock"]) < 1 or len(chosen["signal"]) < 4:
        sys.exit(f"{args.def_file}: fewer than one clock net and four signal nets with an M2 to M4 segment")
    removed, connected, neighbour, untouched = chosen["signal"]
    clock = chosen["clock"][0]
    removed_instance = instances_of(removed)[0]
    components = "\n".join(lines[:starts[0]]).split("\nCOMPONENTS", 1)[-1]
    masters = re.findall(r"^\s*- " + re.escape(removed_instance) + r" (\S+)", components, re.M)
    if len(masters) != 1:
        sys.exit(f"{args.def_file}: {removed_instance} is not a single component")

    # The open copy ends the connected net before its wiring
    name, first, last = connected
    routed = next(index for index in range(first, last + 1) if "+ ROUTED" in lines[index])
    if routed == first:
        sys.exit(f"{args.def_file}: net {name} starts its wiring on its first line")
    opened = lines[:first] + lines[first:routed - 1] + [lines[routed - 1].rstrip() + " ;"] + lines[last + 1:]
    with open(args.open, "w") as handle:
        handle.write("\n".join(opened))

    for net in (connected, removed, neighbour, untouched, clock):
        index = segment_of(net)
        match = SEGMENT.match(lines[index])
        lines[index] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    with open(args.edits, "w") as handle:
        handle.write("# edit\tobject\tdetail\treason\n")
        handle.write("net\teco2_case_net\tcase: new net\n")
        handle.write("add\teco2_case_cell\tINVx1_ASAP7_75t_R\tcase: new cell\n")
        handle.write(f"connect\teco2_case_cell\tA\t{connected[0]}\tcase: new load\n")
        handle.write("connect\teco2_case_cell\tY\teco2_case_net\tcase: new driver\n")
        handle.write(f"remove\t{removed_instance}\t{masters[0]}\tcase: removed cell\n")
    with open(args.neighbours, "w") as handle:
        handle.write("# net\treason\n")
        handle.write(f"{neighbour[0]}\tcase: beside the new cell\n")
    with open(args.nets, "w") as handle:
        handle.write(f"{untouched[0]}\t{clock[0]}\t{connected[0]}\n")
    print(f"moved by one unit: {removed[0]} (net of removed {removed_instance}), {connected[0]} (connected), "
          f"{neighbour[0]} (neighbour), {untouched[0]} (untouched), {clock[0]} (clock)")


if __name__ == "__main__":
    main()
