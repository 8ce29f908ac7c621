#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_slew_margin.py  Clock-path limit just inside the margin
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write constraints that source an SDC and set its clock-path "
                                     "limit half the margin above the worst tree pin of a first run")
    parser.add_argument("sdc", help="constraints of the first run")
    parser.add_argument("report", help="clock slew report of the first run on those constraints")
    parser.add_argument("output")
    parser.add_argument("--margin", type=float, required=True, help="margin of the check under the limit, ps")
    args = parser.parse_args()

    with open(args.report) as handle:
        worst = re.findall(r"^worst against its limit less the margin: ([0-9.]+) ps", handle.read(), re.M)
    if len(worst) != 1:
        sys.exit(f"{args.report}: no worst tree pin")
    slew = float(worst[0])
    limit = slew + args.margin / 2

    with open(args.output, "w") as handle:
        handle.write(f"# Written by tests/cases/clock_slew_margin.py: {args.sdc} with a clock-path limit of\n"
                     f"# {limit:.1f} ps, {args.margin / 2:g} ps above the worst tree pin's {slew:.1f} ps in {args.report}\n\n"
                     f"source {args.sdc}\n"
                     f"set_max_transition -clock_path {limit:.1f} [all_clocks]\n")
    print(f"clock-path limit {limit:.1f} ps over the worst tree pin's {slew:.1f} ps")


if __name__ == "__main__":
    main()
