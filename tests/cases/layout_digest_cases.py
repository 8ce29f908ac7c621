#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_digest_cases.py  Tiny layouts for the base digest check
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db

WELL, GATE, ACTIVE, V0, M1, M2, V1, SLVT, LVT, BOUNDARY = (
    (1, 0), (7, 0), (11, 0), (18, 0), (19, 0), (20, 0), (21, 0), (97, 0), (98, 0), (100, 0))

# Site and row of the kit in database units
SITE = 216
ROW = 1080


# The renamed copy has other cell names and every list in reverse order
def draw(moved=0, swapped=False, extra_via=False, renamed=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    keys = (WELL, GATE, ACTIVE, V0, M1, M2, V1, SLVT, LVT, BOUNDARY)
    layer = {key: layout.layer(*key) for key in (reversed(keys) if renamed else keys)}
    order = reversed if renamed else list
    prefix = "copy_" if renamed else ""

    # Fillers of two Vt flavours alike in every layer but their Vt layer
    fillers = {}
    for name, vt in order((("FILLER_L", LVT), ("FILLER_SL", SLVT))):
        cell = layout.create_cell(prefix + name)
        width = 2 * SITE
        cell.shapes(layer[WELL]).insert(db.Box(0, 540, width, 1080))
        cell.shapes(layer[M1]).insert(db.Box(0, -36, width, 36))
        cell.shapes(layer[M1]).insert(db.Box(0, 1044, width, 1116))
        cell.shapes(layer[vt]).insert(db.Box(0, 0, width, ROW))
        cell.shapes(layer[BOUNDARY]).insert(db.Box(0, 0, width, ROW))
        fillers[name] = cell

    inverter = layout.create_cell(prefix + "INVx1")
    width = 3 * SITE
    inverter.shapes(layer[ACTIVE]).insert(db.Box(24, 108, width - 24, 432))
    inverter.shapes(layer[ACTIVE]).insert(db.Box(24, 648, width - 24, 972))
    inverter.shapes(layer[GATE]).insert(db.Box(316, 0, 332, ROW))
    inverter.shapes(layer[V0]).insert(db.Box(288, 504, 360, 576))
    inverter.shapes(layer[M1]).insert(db.Path([db.Point(108, 144), db.Point(108, 936)], 72))
    inverter.shapes(layer[M1]).insert(db.Path([db.Point(540, 144), db.Point(540, 936)], 72))
    inverter.shapes(layer[BOUNDARY]).insert(db.Box(0, 0, width, ROW))
    inverter.shapes(layer[LVT]).insert(db.Box(0, 0, width, ROW))

    via = layout.create_cell(prefix + "VIA12")
    via.shapes(layer[M1]).insert(db.Box(-36, -72, 36, 72))
    via.shapes(layer[V1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer[M2]).insert(db.Box(-72, -36, 72, 36))

    top = layout.create_cell("tiny_top")
    for column in order(range(3)):
        x = column * 4 * SITE + (moved if column == 1 else 0)
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.R0, x, 0)))
    for column, name in order(list(enumerate(("FILLER_L", "FILLER_L", "FILLER_SL")))):
        if swapped and column == 0:
            name = "FILLER_SL"
        top.insert(db.CellInstArray(fillers[name].cell_index(), db.Trans(db.Trans.M0, column * 4 * SITE, 2 * ROW)))
    for column in order(range(3 if extra_via else 2)):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Trans.R0, column * 4 * SITE + 108, 540)))
    for y in order((504, 1584)):
        top.shapes(layer[M2]).insert(db.Box(0, y, 12 * SITE, y + 72))
    return layout


def main(folder):
    os.makedirs(folder, exist_ok=True)
    draw().write(os.path.join(folder, "base.gds"))
    draw(moved=1).write(os.path.join(folder, "moved.gds"))
    draw(swapped=True).write(os.path.join(folder, "swapped.gds"))
    draw(extra_via=True).write(os.path.join(folder, "extra_via.gds"))
    draw(renamed=True).write(os.path.join(folder, "renamed.gds"))


if __name__ == "__main__":
    main(sys.argv[1])
