#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares_changed.py  Spare list with one flop resized, one inverter moved
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a spare list with its first flop one drive larger "
                                     "and its first inverter moved to the right")
    parser.add_argument("spares")
    parser.add_argument("output")
    parser.add_argument("--move", type=float, default=0.216, help="um added to the inverter's x")
    args = parser.parse_args()

    with open(args.spares) as handle:
        lines = handle.read().splitlines()
    changed = {}
    for index, line in enumerate(lines):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"cannot read line {index + 1} of {args.spares}: {line!r}")
        name, master, _, function, x_um = fields[:5]
        if function == "flop" and "flop" not in changed:
            larger = re.sub(r"x(\d+)_", lambda drive: f"x{int(drive.group(1)) + 1}_", master, count=1)
            if larger == master:
                sys.exit(f"no drive strength in the master {master} of {name}")
            fields[1] = larger
            changed["flop"] = f"{name} {master} to {larger}"
        elif function == "inverter" and "inverter" not in changed:
            fields[4] = f"{float(x_um) + args.move:.3f}"
            changed["inverter"] = f"{name} x {x_um} to {fields[4]}"
        lines[index] = "\t".join(fields)
    if len(changed) != 2:
        sys.exit(f"{args.spares} lacks a flop or an inverter")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for change in changed.values():
        print(f"changed {change}")


if __name__ == "__main__":
    main()
