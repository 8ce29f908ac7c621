#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_arc_shift.py  Timing view with chosen arcs made longer
# ---------------------------------------------------------------------------

import argparse
import re
import sys

TABLES = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def depth_change(line):
    return line.count("{") - line.count("}")


# Every delay or constraint value of one timing group, longer by shift
def shifted_group(lines, shift):
    result = []
    in_table = False
    for line in lines:
        if TABLES.match(line):
            in_table = True
        elif in_table and "values" not in line and not line.lstrip().startswith('"') and "}" in line:
            in_table = False
        if in_table and '"' in line and "index_" not in line:
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
                lambda number: f"{float(number.group(0)) + shift:.4f}".rstrip("0").rstrip("."),
                quoted.group(1)) + '"', line)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty timing view with the arcs of some pins made longer")
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the arcs")
    parser.add_argument("--arc", action="append", required=True, metavar="PIN:TIMING_TYPE")
    args = parser.parse_args()
    arcs = dict(arc.split(":", 1) for arc in args.arc)

    with open(args.view) as handle:
        lines = handle.read().split("\n")

    output = []
    changed = {pin: 0 for pin in arcs}
    pin = None
    pin_depth = 0
    group = None
    depth = 0
    for line in lines:
        start = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if pin is None and start and start.group(1) in arcs:
            pin, pin_depth = start.group(1), depth
        elif pin is not None and group is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group = []
        depth += depth_change(line)

        if group is None:
            output.append(line)
        else:
            group.append(line)
            if depth == pin_depth + 1:
                if any(re.match(rf"^\s*timing_type\s*:\s*{arcs[pin]}\s*;", entry) for entry in group):
                    group = shifted_group(group, args.shift)
                    changed[pin] += 1
                output.extend(group)
                group = None
        if pin is not None and depth == pin_depth:
            pin = None

    missing = [f"{name}:{arcs[name]}" for name, count in changed.items() if count == 0]
    if missing:
        print(f"{args.view} has no timing group {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    for name, count in changed.items():
        print(f"{name}: {count} {arcs[name]} groups {args.shift:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
