#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_xor_cases.py  Small base layout and ECO copies for the mask XOR
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db

ACTIVE, GATE, V0, M1, M2, M2_LABEL, V1, M3, V2, M4, M5, M6, SLVT = (
    (11, 0), (7, 0), (18, 0), (19, 0), (20, 0), (20, 2), (21, 0), (30, 0), (25, 0), (40, 0), (50, 0), (60, 0),
    (97, 0))

# Database units of the kit, 4 to the nanometre
UM = 4000
ROW = 1080


def draw(change=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (ACTIVE, GATE, V0, M1, M2, M2_LABEL, V1, M3, V2, M4, M5, M6)}

    inverter = layout.create_cell("INVx1")
    inverter.shapes(layer[ACTIVE]).insert(db.Box(24, 108, 624, 432))
    inverter.shapes(layer[ACTIVE]).insert(db.Box(24, 648, 624, 972))
    inverter.shapes(layer[GATE]).insert(db.Box(316, 0, 332, ROW))
    inverter.shapes(layer[V0]).insert(db.Box(288, 504, 360, 576))
    inverter.shapes(layer[M1]).insert(db.Box(72, 144, 144, 936))

    top = layout.create_cell("tiny_top")
    for row in range(8):
        for column in range(10):
            trans = db.Trans(db.Trans.M0 if row % 2 else db.Trans.R0, column * UM, row * ROW + (ROW if row % 2 else 0))
            top.insert(db.CellInstArray(inverter.cell_index(), trans))

    # Routing across the tiles of the test, which are 2 um wide
    for track in range(4):
        y = 600 + track * 2 * ROW
        top.shapes(layer[M2]).insert(db.Box(0, y, 9 * UM, y + 72))
        top.shapes(layer[V1]).insert(db.Box(100, y, 172, y + 72))
        x = 2 * UM + track * 2 * UM + 100
        top.shapes(layer[M3]).insert(db.Box(x, 0, x + 72, 8 * ROW))
        top.shapes(layer[V2]).insert(db.Box(x, y, x + 72, y + 72))
    top.shapes(layer[M4]).insert(db.Box(0, 3 * ROW, 10 * UM, 3 * ROW + 96))
    top.shapes(layer[M5]).insert(db.Box(5 * UM, 0, 5 * UM + 96, 8 * ROW))
    top.shapes(layer[M6]).insert(db.Box(0, 6 * ROW, 10 * UM, 6 * ROW + 128))
    label_x = 72 if change == "base_layers" else 36
    top.shapes(layer[M2_LABEL]).insert(db.Text("ev_valid", db.Trans(db.Trans.R0, label_x, 636)))

    # A base-layer shape, a strap on a metal outside the ECO's list and a
    # label moved
    if change == "base_layers":
        top.shapes(layer[ACTIVE]).insert(db.Box(3 * UM + 700, 108, 3 * UM + 1000, 432))
        top.shapes(layer[M6]).insert(db.Box(0, 7 * ROW, 10 * UM, 7 * ROW + 128))

    # A new M2 wire across three tile edges, with its via down to M1
    if change == "metal":
        y = 600 + 2 * ROW + ROW // 2
        top.shapes(layer[M2]).insert(db.Box(UM + 500, y, 7 * UM + 500, y + 72))
        top.shapes(layer[V1]).insert(db.Box(UM + 500, y, UM + 572, y + 72))

    if change == "new_layer":
        top.shapes(layout.layer(*SLVT)).insert(db.Box(0, 0, 648, ROW))
    return layout


def main(folder):
    os.makedirs(folder, exist_ok=True)
    for change in (None, "base_layers", "metal", "new_layer"):
        draw(change).write(os.path.join(folder, f"{change or 'base'}.gds"))


if __name__ == "__main__":
    main(sys.argv[1])
