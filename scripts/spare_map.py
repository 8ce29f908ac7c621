#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_map.py  Spare cluster table of a level for chip integration
# ---------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys
import textwrap

COLUMNS = ["instance", "master", "cluster", "function", "x_um", "y_um", "orient"]


def fail(message):
    sys.exit(f"spare map: {message}")


def read_spares(path):
    spares = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            spare = dict(zip(COLUMNS, fields))
            try:
                spare["x_um"] = float(spare["x_um"])
                spare["y_um"] = float(spare["y_um"])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            spares.append(spare)
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


def read_sizes(folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail(f"no cell size in {folder}")
    return sizes


# Placements of the named components, and the clock pins' nets
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def read_def(path, wanted, clock_pins):
    units = None
    placed = {}
    clock_nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and wanted(match.group(1)):
                    name, master, status, x, y, orient = match.groups()
                    placed[name] = (master, status, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for instance, pin in CONNECTION.findall(line):
                    if (instance, pin) in clock_pins:
                        clock_nets[(instance, pin)] = net
    if units is None:
        fail(f"{path} gives no units")
    return units, placed, clock_nets


def outline(spare, placement, sizes, units):
    """Cell outline in um from the DEF, and the origin that it implies"""
    master, status, x, y, orient = placement
    if master != spare["master"]:
        fail(f"{spare['instance']} is {master} in the layout, {spare['master']} in the list")
    if status != "FIXED":
        fail(f"{spare['instance']} is {status} in the layout, not FIXED")
    if master not in sizes:
        fail(f"no size of {master}")
    width, height = sizes[master]
    left, bottom = x / units, y / units
    # The list gives the instance's origin, which a cell mirrored about the
    # x axis (MX, FS in the DEF) has at its top edge
    origins = {"N": (left, bottom), "FS": (left, bottom + height)}
    if orient not in origins:
        fail(f"{spare['instance']} has orientation {orient}, which the map does not read")
    origin = origins[orient]
    if abs(origin[0] - spare["x_um"]) > 0.0005 or abs(origin[1] - spare["y_um"]) > 0.0005:
        fail(f"{spare['instance']} stands at {origin[0]:.3f} {origin[1]:.3f} in the layout, "
             f"{spare['x_um']:.3f} {spare['y_um']:.3f} in the list")
    return left, bottom, left + width, bottom + height


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="spares.tsv of the level's placement")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", required=True, help="folder of the standard cell LEFs")
    parser.add_argument("--copies", help="master whose instances in the copies' DEF are listed with their origins")
    parser.add_argument("--copies-def", help="DEF that places the copies, the level's own by default")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    spares = read_spares(arguments.spares)
    sizes = read_sizes(arguments.lef)
    names = {spare["instance"] for spare in spares}
    clock_pins = {(spare["instance"], "CLK") for spare in spares if spare["function"] in ("flop", "clock_gate")}
    units, placed, clock_nets = read_def(arguments.def_file, lambda name: name in names, clock_pins)

    missing = sorted(names - placed.keys())
    if missing:
        fail(f"{len(missing)} listed spares are not in {arguments.def_file}, first {missing[0]}")

    clusters = collections.OrderedDict()
    for spare in spares:
        clusters.setdefault(spare["cluster"], []).append(spare)

    # Every cluster of a level holds the same cells, so they are listed once
    contents = {name: collections.Counter(spare["master"] for spare in members) for name, members in clusters.items()}
    first = next(iter(clusters))
    for name, counts in contents.items():
        if counts != contents[first]:
            fail(f"cluster {name} holds other cells than cluster {first}")

    rows = []
    for name, members in clusters.items():
        boxes = [outline(spare, placed[spare["instance"]], sizes, units) for spare in members]
        left, right = min(box[0] for box in boxes), max(box[2] for box in boxes)
        bottom, top = min(box[1] for box in boxes), max(box[3] for box in boxes)
        flops = sorted({clock_nets.get((spare["instance"], "CLK"), "") for spare in members
                        if spare["function"] == "flop"})
        gates = sorted({clock_nets.get((spare["instance"], "CLK"), "") for spare in members
                        if spare["function"] == "clock_gate"})
        if "" in flops or "" in gates:
            fail(f"cluster {name} has a clock pin on no net in {arguments.def_file}")
        rows.append([name, f"{(left + right) / 2:.2f}", f"{(bottom + top) / 2:.2f}", f"{right - left:.2f}",
                     ", ".join(f"``{net}``" for net in flops) or "no flop",
                     ", ".join(f"``{net}``" for net in gates) or "no clock gate"])

    copies = []
    if arguments.copies:
        copies_def = arguments.copies_def or arguments.def_file
        copies_units, components, _ = read_def(copies_def, lambda name: True, set())
        copies = sorted((name, placement) for name, placement in components.items()
                        if placement[0] == arguments.copies)
        if not copies:
            fail(f"no instance of {arguments.copies} in {copies_def}")

    level = arguments.level
    title = f"Spare cells of {level}"
    lines = [
        ".. generated by scripts/spare_map.py from the placement's spare list and the routed DEF; do not edit",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += textwrap.wrap(
        f"``{level}`` holds {len(clusters)} spare clusters of {len(spares) // len(clusters)} cells each, "
        f"{len(spares)} cells in all, which are placed and fixed at placement. The centers below are those "
        "of each cluster's outline, in um in the level's own coordinates, whose origin is the lower left "
        "corner of its die.", 78)
    if copies:
        orients = sorted({placement[4] for name, placement in copies})
        placing = f"unflipped copies of ``{arguments.copies}`` (orientation N)" if orients == ["N"] else \
            f"copies of ``{arguments.copies}`` in orientations {', '.join(orients)}"
        text = f"The top places {len(copies)} {placing} at the origins that the following table lists. "
        if orients != ["N"]:
            text += "A partition's coordinates must be turned by its copy's orientation before its origin is added."
        elif arguments.copies == level:
            text += ("A spare cell of the partition stands in every copy, at the copy's origin plus its "
                     "coordinates below.")
        else:
            text += ("The partition's own spare cells are not listed here. Each stands in every copy, at the "
                     "copy's origin plus its coordinates in the partition's map.")
        lines += [""] + textwrap.wrap(text, 78)
        lines += [""]
        lines += table(["Instance", "Origin x (um)", "Origin y (um)", "Orientation"],
                       [[f"``{name}``", f"{placement[2] / copies_units:.3f}", f"{placement[3] / copies_units:.3f}",
                         placement[4]] for name, placement in copies])
    lines += ["", "Each cluster contains the following cells.", ""]
    lines += table(["Master", "Count"],
                   [[f"``{master}``", count] for master, count in sorted(contents[first].items())])
    lines += [""] + textwrap.wrap(
        "The width is that of the cluster's outline, which is wider than usual where a cluster's cells "
        "stand on both sides of another cluster or of taps. The clock nets are those on the CLK pins of "
        "the cluster's flops and clock gate in the routed DEF.", 78)
    lines += [""]
    lines += table(["Cluster", "Center x (um)", "Center y (um)", "Width (um)", "Flop clock net", "Clock gate clock net"], rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare map: {len(clusters)} clusters of {level} written to {arguments.output}")


if __name__ == "__main__":
    main()
