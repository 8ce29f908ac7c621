# ---------------------------------------------------------------------------
# endpoint_slacks.py  Slack at chosen endpoints, before and after a change
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def read_slacks(folder, mode, corner, pattern):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"endpoint slacks: missing {path}")
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 6:
            continue
        check, endpoint = fields[2], fields[5]
        if check not in ("setup", "hold") or not pattern.search(endpoint):
            continue
        key = (pattern.search(endpoint).group(1), check)
        slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--endpoints", required=True, help="regular expression whose first group names the group")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    pattern = re.compile(args.endpoints)
    print(f"{'endpoints':<14} {'corner':<6} {'check':<6} {'before ps':>10} {'after ps':>10} {'change ps':>10}")
    missing = 0
    for corner in args.corners:
        before = read_slacks(args.before, args.mode, corner, pattern)
        after = read_slacks(args.after, args.mode, corner, pattern)
        for key in sorted(set(before) | set(after)):
            if key not in before or key not in after:
                missing += 1
                print(f"{key[0]:<14} {corner:<6} {key[1]:<6} missing in {'before' if key not in before else 'after'}")
                continue
            old, new = before[key] * 1000, after[key] * 1000
            print(f"{key[0]:<14} {corner:<6} {key[1]:<6} {old:10.1f} {new:10.1f} {new - old:10.1f}")
    if missing or not before:
        sys.exit("endpoint slacks: endpoints missing in a report")


if __name__ == "__main__":
    main()
