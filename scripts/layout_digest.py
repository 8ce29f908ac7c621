#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_digest.py  Per-layer geometry digest of a GDS layout
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import struct
import sys
from xml.etree.ElementTree import ParseError

import klayout.db as db

from kit_layers import LayerNames

COLUMNS = ["layer", "gds", "shapes", "sha256"]


def fail(message):
    print(f"layout digest: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
# Boxes, paths and polygons are taken as normalized polygons, so that the same
# outline hashes the same whatever its GDS element. Texts keep their string
# and placement.
def shape_record(shape):
    if shape.is_text():
        text = shape.text
        return b"T" + f"{text.string}\0{text.trans}".encode()
    polygon = shape.polygon
    if polygon is None:
        return b"S" + str(shape).encode()
    return b"P" + str(polygon).encode()


def placement_records(instance):
    records = []
    array = instance.cell_inst
    if array.is_complex():
        for trans in array.each_cplx_trans():
            records.append(b"C" + repr((trans.mag, trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y)).encode())
    else:
        for trans in array.each_trans():
            records.append(struct.pack("<cBqq", b"R", trans.rot, trans.disp.x, trans.disp.y))
    return records


def sorted_digest(records):
    hasher = hashlib.sha256()
    for record in sorted(records):
        hasher.update(struct.pack("<I", len(record)))
        hasher.update(record)
    return hasher.digest()


# ---------------------------------------------------------------------------
# Hierarchical digest
# ---------------------------------------------------------------------------
# Each cell's digest on a layer covers its own shapes and, for each distinct
# child digest on that layer, the sorted placements of every instance that
# carries it. Children are grouped by digest, not by cell, so that two cells
# of the same geometry on a layer (fillers of two Vt flavours on the metal)
# count as one there, and a swap between them changes only the layers where
# they differ. Cell names and file order do not enter. The hierarchy does,
# so the same geometry under another hierarchy (a flattened copy, say) gives
# another digest, and such a layout must be digested afresh.
def layout_digest(layout, keys=None):
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    if keys is not None:
        layers = {index: key for index, key in layers.items() if key in keys}
    digests = {}
    counts = {}

    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)

        placements = {}
        for instance in cell.each_inst():
            placements.setdefault(instance.cell_index, []).extend(placement_records(instance))
        placement_digests = {(child,): sorted_digest(records) for child, records in placements.items()}

        cell_digests = {}
        cell_counts = {}
        for index in layers:
            shapes = cell.shapes(index)
            local = [shape_record(shape) for shape in shapes.each()] if not shapes.is_empty() else []
            count = len(local)

            groups = {}
            for child, records in placements.items():
                child_count = counts[child].get(index, 0)
                if child_count:
                    groups.setdefault(digests[child][index], []).append(child)
                    count += child_count * len(records)
            if not count:
                continue

            items = []
            for child_digest, children in groups.items():
                children = tuple(children)
                if children not in placement_digests:
                    placement_digests[children] = sorted_digest(
                        [record for child in children for record in placements[child]])
                items.append(child_digest + placement_digests[children])

            hasher = hashlib.sha256(b"cell")
            hasher.update(sorted_digest(local))
            for item in sorted(items):
                hasher.update(item)
            cell_digests[index] = hasher.digest()
            cell_counts[index] = count
        digests[cell_index] = cell_digests
        counts[cell_index] = cell_counts

    tops = list(layout.each_top_cell())
    result = {}
    for index, key in layers.items():
        present = [top for top in tops if index in counts[top]]
        if not present:
            continue
        hasher = hashlib.sha256(b"layout")
        for top_digest in sorted(digests[top][index] for top in present):
            hasher.update(top_digest)
        result[key] = (sum(counts[top][index] for top in present), hasher.hexdigest())
    return result


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if not layout.top_cells():
        fail(f"{path} holds no cell")
    return layout


# ---------------------------------------------------------------------------
# Reference file
# ---------------------------------------------------------------------------
def header_line(level):
    return f"# generated by scripts/layout_digest.py from the {level} layout, do not edit"


def write_reference(path, level, names, result):
    with open(path, "w") as handle:
        handle.write(header_line(level) + "\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for key in sorted(result):
            count, digest = result[key]
            handle.write(f"{names.name(key)}\t{key[0]}/{key[1]}\t{count}\t{digest}\n")


def read_reference(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# generated by scripts/layout_digest.py from the "):
        fail(f"cannot parse {path}: line 1 is not the generated-file header")
    if lines[0] != header_line(level):
        fail(f"{path} is not the digest of the {level} layout: {lines[0]}")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        fail(f"cannot parse {path}: line 2 is not {' '.join(COLUMNS)}")
    reference = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        match = re.fullmatch(r"(\d+)/(\d+)", fields[1]) if len(fields) == len(COLUMNS) else None
        if not match or not fields[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            fail(f"cannot parse {path} line {number}: '{line}'")
        key = (int(match.group(1)), int(match.group(2)))
        if key in reference:
            fail(f"cannot parse {path} line {number}: {fields[1]} given twice")
        reference[key] = (int(fields[2]), fields[3])
    if not reference:
        fail(f"{path} lists no layer")
    return reference


def compare(reference, result, names):
    faults = []
    for key in sorted(set(reference) | set(result)):
        label = f"{names.name(key)} {key[0]}/{key[1]}"
        if key not in result:
            faults.append(f"FAIL {label}: missing from the layout, {reference[key][0]} shapes in the reference")
        elif key not in reference:
            faults.append(f"FAIL {label}: added, {result[key][0]} shapes not in the reference")
        elif result[key] != reference[key]:
            was, now = reference[key][0], result[key][0]
            faults.append(f"FAIL {label}: digest differs, shapes {was} in the reference, {now} in the layout")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Per-layer geometry digest of a GDS layout")
    parser.add_argument("gds")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layers", action="append", default=[], metavar="FILE", help="kit .lyp or .lyt file that names the layers")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    arguments = parser.parse_args()

    try:
        names = LayerNames(arguments.layers)
    except (OSError, ValueError, ParseError) as error:
        fail(f"cannot read the layer names: {error}")

    if arguments.check:
        reference = read_reference(arguments.check, arguments.level)
    result = layout_digest(read_layout(arguments.gds))
    if not result:
        fail(f"{arguments.gds} holds no shape")

    if arguments.write:
        write_reference(arguments.write, arguments.level, names, result)
        shapes = sum(count for count, _ in result.values())
        print(f"layout digest {arguments.level}: {len(result)} layers, {shapes} shapes, written to {arguments.write}")
        return

    faults = compare(reference, result, names)
    for fault in faults:
        print(fault)
    if faults:
        differ = "layer differs" if len(faults) == 1 else "layers differ"
        print(f"layout digest {arguments.level}: FAIL, {len(faults)} {differ} from {arguments.check}")
        sys.exit(1)
    shapes = sum(count for count, _ in result.values())
    print(f"layout digest {arguments.level}: PASS, all {len(result)} layers and {shapes} shapes as in {arguments.check}")


if __name__ == "__main__":
    main()
