#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_xor.py  Layer-by-layer XOR of a base and an ECO layout
# ---------------------------------------------------------------------------

import argparse
import collections
import sys
import time
from xml.etree.ElementTree import ParseError

import klayout.db as db

from kit_layers import LayerNames
from layout_digest import layout_digest


def fail(message):
    print(f"mask xor: {message}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, {', '.join(cell.name for cell in tops) or 'none'}")
    return layout


# Layers that hold a shape under the top cell
def used_layers(layout):
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


# Labels are no mask shapes, so the XOR passes them by. A layer with labels
# whose geometry digests agree in both layouts is taken as unchanged, since
# the flat comparison by string and position takes half a minute on the top.
# On any other layer the labels are compared flat and the changes listed.
def labels(layout, index):
    found = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def has_labels(layout, index):
    return any(not cell.shapes(index).is_empty() and
               any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in layout.each_cell())


# ---------------------------------------------------------------------------
# Tiled XOR
# ---------------------------------------------------------------------------
# One pass over the tiles for every common layer. The flat XOR of a tile
# holds only its own part of each difference, and the parts are merged
# again afterwards.
def xor_layers(base, eco, common, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = {}
    script = []
    for number, key in enumerate(common):
        processor.input(f"a{number}", base.top_cell().begin_shapes_rec(common[key][0]))
        processor.input(f"b{number}", eco.top_cell().begin_shapes_rec(common[key][1]))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask xor")
    return {key: region.merged() for key, region in outputs.items()}


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of a base and an ECO layout")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    rule = parser.add_mutually_exclusive_group(required=True)
    rule.add_argument("--allow", nargs="+", help="kit layer names the ECO may change")
    rule.add_argument("--hold", nargs="+", help="kit layer names the ECO must leave, any other may change")
    parser.add_argument("--layers", action="append", default=[], metavar="FILE", help="kit .lyp or .lyt file that names the layers")
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = LayerNames(arguments.layers)
    except (OSError, ValueError, ParseError) as error:
        fail(f"cannot read the layer names: {error}")
    # The rule names either the layers that may change or those held
    named = set()
    kind = "allowed" if arguments.allow else "held"
    for name in (word for entry in arguments.allow or arguments.hold for word in entry.split(",") if word):
        try:
            named.add(names.key(name))
        except KeyError:
            fail(f"{kind} layer {name} is not a layer of the kit")
    if not named:
        fail(f"no {kind} layer given")

    def may_change(key):
        return key in named if arguments.allow else key not in named

    base = read_layout(arguments.base)
    eco = read_layout(arguments.eco)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")
    dbu = base.dbu
    base_layers = used_layers(base)
    eco_layers = used_layers(eco)
    read_seconds = time.time() - start

    print(f"mask xor base {arguments.base} top {base.top_cell().name}")
    print(f"mask xor eco  {arguments.eco} top {eco.top_cell().name}")
    print(f"{kind} layers {', '.join(sorted(names.name(key) for key in named))}")

    faults = []
    for key in sorted(set(base_layers) ^ set(eco_layers)):
        where = "base" if key in base_layers else "ECO"
        faults.append(f"FAIL {names.name(key)} {key[0]}/{key[1]}: only in the {where} layout")

    common = {key: (base_layers[key], eco_layers[key]) for key in sorted(set(base_layers) & set(eco_layers))}
    differences = xor_layers(base, eco, common, int(round(arguments.tile / dbu)) * dbu, arguments.threads)

    label_layers = [key for key in common if has_labels(base, common[key][0]) or has_labels(eco, common[key][1])]
    base_digests = layout_digest(base, label_layers)
    eco_digests = layout_digest(eco, label_layers)

    changed = []
    print(f"{'layer':<12} {'gds':<8} {'polygons':>9} {'area um^2':>12} {'box um^2':>10} {'labels':>7}  bounding box um")
    for key in common:
        region = differences[key]
        label_changes = 0
        if key in label_layers and base_digests.get(key) != eco_digests.get(key):
            base_labels = labels(base, common[key][0])
            eco_labels = labels(eco, common[key][1])
            label_changes = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        if region.is_empty() and not label_changes:
            continue
        box = str(region.bbox().to_dtype(dbu)) if not region.is_empty() else "-"
        box_area = region.bbox().area() * dbu * dbu if not region.is_empty() else 0.0
        verdict = "allowed" if may_change(key) else "FAIL"
        gds = f"{key[0]}/{key[1]}"
        print(f"{names.name(key):<12} {gds:<8} {region.count():>9} {region.area() * dbu * dbu:>12.6g} "
              f"{box_area:>10.6g} {label_changes:>7}  {box:<40} {verdict}")
        changed.append(key)
        if not may_change(key):
            reason = "not in the allowed layers" if arguments.allow else "a held layer"
            faults.append(f"FAIL {names.name(key)} {key[0]}/{key[1]}: changed, {reason}")

    print(f"{len(common)} common layers, read in {read_seconds:.1f} s, all in {time.time() - start:.1f} s")
    for fault in faults:
        print(fault)
    if faults:
        print(f"mask xor FAIL on {', '.join(fault.split()[1] for fault in faults)}")
        sys.exit(1)
    if changed:
        where = "allowed layers only" if arguments.allow else "layers not held"
        print(f"mask xor PASS: differences on {where}, {', '.join(names.name(key) for key in changed)}")
    else:
        print(f"mask xor PASS: no difference on any of {len(common)} layers")


if __name__ == "__main__":
    main()
