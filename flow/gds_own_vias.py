# ---------------------------------------------------------------------------
# gds_own_vias.py  Give a block's via cells names of its own
# ---------------------------------------------------------------------------

# The GDS merge joins cells of the same name. The top's grid defines vias
# under the same generated names as the partition's with other enclosures,
# and the merged cells then drew the partition unlike its own GDS. Each via
# cell of the block takes the block's name as a prefix.

import sys

import klayout.db as db


def main(source, target, block):
    layout = db.Layout()
    layout.read(source)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{block}_{cell.name}"
            renamed += 1
    layout.write(target)
    print(f"gds own vias: {renamed} via cells of {block} renamed")


if __name__ == "__main__":
    main(*sys.argv[1:4])
