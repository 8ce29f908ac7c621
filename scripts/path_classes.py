#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_classes.py  Worst slack by path class of a sign-off run
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

COPIES = re.compile(r"\[\d+\]")
LANES  = re.compile(r"^u_lane\d+$")
BLOCKS = re.compile(r"^u_part\d+$")


class ClassError(Exception):
    pass


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# A path's class is the unit of its endpoint, with copies folded together,
# and a path that starts at a memory's output is the memory read class of
# that unit. Ports name their interface by prefix.
def unit_of(pin):
    if "/" not in pin and "." not in pin:
        return "port " + re.sub(r"_.*", "_", pin)
    head = re.split(r"[./]", pin, maxsplit=1)[0]
    head = COPIES.sub("[*]", head)
    if LANES.match(head):
        return "u_lane*"
    if BLOCKS.match(head) and "/" in pin:
        return "u_part* pins"
    return head


def class_of(endpoint, startpoint):
    unit = unit_of(endpoint)
    if "u_macro/" in startpoint:
        return unit + " from memory"
    if "u_macro/" in endpoint:
        return unit + " into memory"
    if "/" not in startpoint and "." not in startpoint:
        return unit + " from " + unit_of(startpoint)
    return unit


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
def read_slacks(path, check):
    if not path.is_file():
        raise ClassError(f"missing {path}")
    worst = {}
    count = 0
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ClassError(f"{path} line {number}: cannot parse {line.strip()!r}")
            if fields[2] != check:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise ClassError(f"{path} line {number}: slack {fields[4]!r} is not a number")
            name = class_of(fields[5], fields[6])
            count += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, fields[5], fields[6])
    if count == 0:
        raise ClassError(f"{path}: no {check} slack")
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        for check, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
            path = run / "timing" / arguments.mode / corner / "sta.tsv"
            worst, count = read_slacks(path, check)
            print(f"{run.name} {arguments.mode} {check} at {corner}: {count} endpoints, {len(worst)} classes")
            print(f"  {'class':<40} {'slack ps':>9}  endpoint  <-  startpoint")
            ranked = sorted(worst.items(), key=lambda item: item[1][0])
            for name, (slack, endpoint, startpoint) in ranked[:arguments.top]:
                print(f"  {name:<40} {slack * 1000:9.1f}  {endpoint}  <-  {startpoint}")
    except ClassError as error:
        print(f"path classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
