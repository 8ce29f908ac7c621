#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_hold_floor.py  Constraints that leave half the hold floor
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write constraints that source an SDC and raise its hold "
                                     "uncertainty so that a measured worst hold slack becomes half the floor")
    parser.add_argument("sdc", help="constraints whose hold uncertainty is raised")
    parser.add_argument("report", help="flat timing report of the same mode and corner on those constraints")
    parser.add_argument("output")
    parser.add_argument("--floor", type=float, required=True, help="hold floor of the check, ps")
    args = parser.parse_args()
    slack = args.floor / 2

    with open(args.sdc) as handle:
        found = re.findall(r"^set_clock_uncertainty\s+-hold\s+(\S+)\s+(.+)$", handle.read(), re.M)
    if len(found) != 1:
        sys.exit(f"{args.sdc}: {len(found)} hold uncertainty commands, one expected")
    uncertainty, clocks = float(found[0][0]), found[0][1].strip()

    with open(args.report) as handle:
        measured = re.findall(r"^hold\s+worst\s+(-?[0-9.]+) ps", handle.read(), re.M)
    if len(measured) != 1:
        sys.exit(f"{args.report}: no hold slack")
    worst = float(measured[0])

    raised = uncertainty + worst - slack
    with open(args.output, "w") as handle:
        handle.write(f"# Written by tests/cases/flat_hold_floor.py: {args.sdc} with its hold uncertainty\n"
                     f"# raised from {uncertainty:g} to {raised:.1f} ps, so that the worst hold slack of\n"
                     f"# {worst:.1f} ps in {args.report} becomes {slack:.1f} ps\n\n"
                     f"source {args.sdc}\n"
                     f"set_clock_uncertainty -hold {raised:.1f} {clocks}\n")
    print(f"hold uncertainty {uncertainty:g} to {raised:.1f} ps, worst hold slack {worst:.1f} to {slack:.1f} ps")


if __name__ == "__main__":
    main()
