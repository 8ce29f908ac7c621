#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# channels.py  Channels between partitions and the die's utilization
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

TURNED = ("E", "W", "FE", "FW")
EMPTY  = re.compile(r"^(FILLER|DECAP)")


class FloorError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise FloorError(f"can't read {path}: {error}")


def read_sizes(paths):
    sizes = {}
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    for path in files:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s+\1).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise FloorError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise FloorError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise FloorError(f"{path}: unread component '{' '.join(words[:4])}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components.append((words[1], words[2], place))
    if len(components) != int(section.group(1)):
        raise FloorError(f"{path}: COMPONENTS says {section.group(1)}, read {len(components)}")
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return {"die": (x0, y0, x1, y1), "components": components}


def box(component, sizes):
    name, master, place = component
    if place is None:
        raise FloorError(f"{name} ({master}) is not placed")
    if master not in sizes:
        raise FloorError(f"no LEF size for {master}")
    x, y, orient = place
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_area(design, sizes, skip):
    total = 0.0
    for name, master, place in design["components"]:
        if EMPTY.match(master) or master in skip:
            continue
        if master not in sizes:
            raise FloorError(f"no LEF size for {master}")
        width, height = sizes[master]
        total += width * height
    return total


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def channels(design, sizes, block, center, limit):
    # West to east, each partition and the center region beside its neighbours
    regions = [(box(c, sizes), c[0]) for c in design["components"] if c[1] == block]
    if not regions:
        raise FloorError(f"no instance of {block}")
    center_boxes = [box(c, sizes) for c in design["components"] if re.match(center, c[1])]
    if not center_boxes:
        raise FloorError(f"no macro of the center region matches {center}")
    regions.append(((min(b[0] for b in center_boxes), min(b[1] for b in center_boxes),
                     max(b[2] for b in center_boxes), max(b[3] for b in center_boxes)), "center"))
    regions.sort()

    results = []
    for (west, west_name), (east, east_name) in zip(regions, regions[1:]):
        side_by_side = west[1] < east[3] and east[1] < west[3]
        if not side_by_side:
            raise FloorError(f"{west_name} and {east_name} are not side by side")
        gap = east[0] - west[2]
        passed = 0.0 <= gap <= limit
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} channel {west_name:>8s} | {east_name:<8s} {gap:7.2f} um (0 to {limit:g})")
    return results


def utilization(top, part, sizes, block, aim, band):
    # Every cell and macro of both levels over the die
    copies = sum(1 for c in top["components"] if c[1] == block)
    block_area = cell_area(part, sizes, set())
    top_area = cell_area(top, sizes, {block})
    x0, y0, x1, y1 = top["die"]
    share = 100.0 * (top_area + copies * block_area) / ((x1 - x0) * (y1 - y0))
    passed = abs(share - aim) <= band
    print(f"{'PASS' if passed else 'FAIL'} die utilization {share:.1f}% (aim {aim:g} +/- {band:g}): "
          f"top {top_area:.0f} um2, {copies} x {block} {block_area:.0f} um2, die {(x1 - x0) * (y1 - y0):.0f} um2")
    return [passed]


def main():
    parser = argparse.ArgumentParser(description="Channels between partitions and the die's utilization.")
    parser.add_argument("--def", dest="top_def", required=True, help="the top's placed DEF")
    parser.add_argument("--block-def", required=True, help="the partition's placed DEF")
    parser.add_argument("--block", required=True, help="the partition's master name")
    parser.add_argument("--center", required=True, help="pattern of the center region's macros")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder")
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    parser.add_argument("--utilization", type=float, nargs=2, required=True, metavar=("AIM", "BAND"))
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        top = read_def(arguments.top_def)
        part = read_def(arguments.block_def)
        results = channels(top, sizes, arguments.block, arguments.center, arguments.limit)
        results += utilization(top, part, sizes, arguments.block, *arguments.utilization)
    except FloorError as error:
        print(f"FAIL channels: {error}")
        return 1
    print(f"{len(results)} checks, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
