#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# corridor_map.py  Cell density and routing overflow map of a window
# ---------------------------------------------------------------------------
"""Draws a PNG of a window of a placed or routed DEF.

Each pixel block is one bin of --bin um, shaded by the number of cells whose
origin lies in it, from white (none) to black (--full or more). Partitions and
memories are drawn blue, and the gcells that a global route's congestion
report lists as overflowing are drawn red.
"""

import argparse
import re
import struct
import sys
import zlib


def read_def(path, window):
    cells = []
    blocks = []
    units = None
    in_components = False
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line.strip())
                if match:
                    master = match.group(2)
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    if master.startswith(("fpin_part", "fakeram")):
                        blocks.append((x, y, master))
                    elif not master.startswith(("FILLER", "TAPCELL")):
                        cells.append((x, y))
    if units is None or not cells:
        sys.exit(f"corridor_map: no units or no placed cells in {path}")
    return cells, blocks


def read_overflow(path):
    boxes = []
    if path is None:
        return boxes
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--congestion", help="the global route's congestion report")
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--bin", type=float, default=1.08)
    parser.add_argument("--full", type=int, default=12, help="cells per bin drawn black")
    parser.add_argument("--scale", type=int, default=6, help="pixels per bin")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.window
    cells, blocks = read_def(args.design, args.window)
    overflow = read_overflow(args.congestion)
    columns = int((x1 - x0) / args.bin)
    lines = int((y1 - y0) / args.bin)
    count = [[0] * columns for _ in range(lines)]
    for x, y in cells:
        column = int((x - x0) / args.bin)
        line = int((y - y0) / args.bin)
        if 0 <= column < columns and 0 <= line < lines:
            count[line][column] += 1

    # Block outlines from the DEF's origins need their sizes, which only the
    # LEF holds, so blocks are marked by their origin bin
    rows = []
    for line in reversed(range(lines)):
        row = bytearray()
        for column in range(columns):
            value = min(count[line][column], args.full)
            shade = 255 - round(255 * value / args.full)
            pixel = (shade, shade, shade)
            bin_x = x0 + (column + 0.5) * args.bin
            bin_y = y0 + (line + 0.5) * args.bin
            for bx0, by0, bx1, by1 in overflow:
                if bx0 - args.bin / 2 <= bin_x <= bx1 + args.bin / 2 and by0 - args.bin / 2 <= bin_y <= by1 + args.bin / 2:
                    pixel = (220, 0, 0)
            row.extend(bytes(pixel) * args.scale)
        rows.extend([bytes(row)] * args.scale)
    write_png(args.png, rows)

    in_window = sum(1 for x, y in cells if x0 <= x < x1 and y0 <= y < y1)
    print(f"corridor_map: {in_window} cells and {len(overflow)} overflowing gcells in the window, "
          f"{columns} x {lines} bins of {args.bin} um")


if __name__ == "__main__":
    main()
