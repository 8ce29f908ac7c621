#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py  Cell count of each design unit in a netlist
# ---------------------------------------------------------------------------
"""Counts the cells of a flat netlist by design unit.

A register, clock gate or memory belongs to the unit that its instance name
starts with (u_lane0.u_bank, u_link_counters, ...). A logic cell belongs to
the unit of the first register that it reaches through its fan-out, so a
unit's count holds the logic in front of its registers. Cells that the
layout added are counted by their name's kind (hold, input, output,
rebuffer, clock tree and the like).
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakereg", "fpin_part")
MACROS = ("fakeram", "fakereg", "fpin_part")
LAYOUT_KINDS = ("hold", "input", "output", "rebuffer", "load_slew", "max_length", "remap", "clkbuf", "clkload",
                "split", "wire", "scan_in_buffer", "scan_out_buffer", "scan_out_logic", "place", "clone", "spare")


def read_netlist(path):
    text = open(path).read()
    body = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        sys.exit(f"unit_cells: no cells in {path}")
    return cells


def unit_of(name, depth):
    parts = re.findall(r"(u_[a-z_]+\d*)", name)
    if not parts or not name.startswith("u_"):
        return None
    return ".".join(re.sub(r"\d+$", "", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of unit names kept")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, connections) in cells.items():
        outputs[name] = [net for pin, net in connections if pin in OUTPUT_PINS and net]
        for pin, net in connections:
            if pin not in OUTPUT_PINS and net:
                loads[net].append(name)

    def is_sequential(name):
        return cells[name][0].startswith(SEQUENTIAL)

    def layout_kind(name):
        for kind in LAYOUT_KINDS:
            if re.match(rf"{kind}_?\d", name) or name.startswith(kind + "_"):
                return "layout: " + kind
        return None

    counts = collections.Counter()
    for name, (master, connections) in cells.items():
        if master.startswith(("TAPCELL", "FILLER") + MACROS):
            continue
        kind = layout_kind(name)
        if kind:
            counts[kind] += 1
            continue
        if is_sequential(name):
            counts[unit_of(name, args.depth) or "partition level"] += 1
            continue

        # Logic: the unit of the first register in the fan-out
        found = None
        seen = {name}
        frontier = [name]
        while frontier and found is None:
            following = []
            for cell in frontier:
                for net in outputs[cell]:
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if is_sequential(load) and not layout_kind(load):
                            found = unit_of(load, args.depth) or "partition level"
                            break
                        following.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = following
        counts[found or "ports"] += 1

    total = sum(counts.values())
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:36s} {count:7d}")
    print(f"{'total':36s} {total:7d}")


if __name__ == "__main__":
    main()
