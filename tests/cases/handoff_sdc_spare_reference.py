#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc_spare_reference.py  Hand-off SDC counted from a spare flop
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a hand-off SDC with one clock's reference register "
                                     "replaced by the first spare flop of a spare list")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--spares", required=True, help="the level's spare list, as the spare insertion writes it")
    parser.add_argument("--pin", default="CLK", help="the spare flop's clock pin")
    args = parser.parse_args()

    with open(args.spares) as handle:
        rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        flops = [row["instance"] for row in rows if row.get("function") == "flop"]
    if not flops:
        sys.exit(f"{args.spares} lists no spare flop")
    spare = f"{flops[0]}/{args.pin}"

    pattern = re.compile(r"(-clock \[get_clocks \{?" + re.escape(args.clock)
                         + r"\}?\][^\n]*-reference_pin \[get_pins )(\{[^}]+\}|[^\s\]]+)\]")
    with open(args.sdc) as handle:
        text, count = pattern.subn(lambda found: f"{found.group(1)}{{{spare}}}]", handle.read())
    if count == 0:
        sys.exit(f"{args.sdc} has no port delay of {args.clock} with a reference register")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{count} port delays of {args.clock} count from {spare}")


if __name__ == "__main__":
    main()
