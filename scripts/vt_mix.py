#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_mix.py  Share of cells by threshold flavour
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL     = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO    = re.compile(r"^fake(ram|regfile)")


class MixError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def masters_of_def(path):
    text = read(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise MixError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise MixError(f"{path}: COMPONENTS says {section.group(1)}, read {len(masters)}")
    return masters


def masters_of_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read(path), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise MixError(f"{path}: expected one flat module, found {len(modules)}")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise MixError(f"can't read {path}: {error}")


def masters_of(path):
    if path.endswith(".def"):
        return masters_of_def(path)
    if path.endswith(".v"):
        return masters_of_netlist(path)
    raise MixError(f"{path}: neither a DEF nor a Verilog netlist")


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------
def count(path, blocks):
    # Flavours of one level's cells, and its instances of hardened blocks
    flavours = Counter()
    copies = Counter()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for master in masters_of(path):
        if master in keywords or PHYSICAL.match(master) or MACRO.match(master):
            continue
        if master in blocks:
            copies[master] += 1
            continue
        match = CELL.search(master)
        if not match:
            raise MixError(f"{path}: cell {master} is of no known flavour, macro or block")
        flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, copies


def line(name, flavours):
    total = sum(flavours.values())
    shares = "  ".join(f"{flavour} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:5.1f}%"
                       for flavour in ("LVT", "RVT", "SLVT"))
    return f"{name:<12s} cells {total:7d}  {shares}"


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells by threshold flavour.")
    parser.add_argument("layout", help="placed DEF or flat netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="a hardened block's own DEF or netlist, counted once for each instance")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            if not path:
                raise MixError(f"--block {entry}: expected NAME=FILE")
            blocks[name] = count(path, {})[0]
        own, copies = count(arguments.layout, blocks)
        if sum(own.values()) == 0:
            raise MixError(f"{arguments.layout}: no standard cells")
        missing = set(blocks) - set(copies)
        if missing:
            raise MixError(f"{arguments.layout}: no instance of {', '.join(sorted(missing))}")
    except MixError as error:
        print(f"FAIL vt mix: {error}")
        return 1

    total = Counter(own)
    print(line("own", own))
    for name, number in sorted(copies.items()):
        print(line(f"{name} x{number}", Counter({k: v * number for k, v in blocks[name].items()})))
        for flavour, cells in blocks[name].items():
            total[flavour] += cells * number
    print(line("all", total))

    share = 100.0 * total["SLVT"] / sum(total.values())
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.1f}% of {sum(total.values())} cells, at most {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
