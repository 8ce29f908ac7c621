#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_drift.py  Hold slack change of the same endpoints to sign-off
# ---------------------------------------------------------------------------

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"hold drift: {path}:{number}: cannot read '{line.rstrip()}'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold drift: {path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="endpoint slacks on sign-off's parasitics")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TSV", required=True)
    parser.add_argument("--window", type=float, default=20.0, help="sign-off slack in ps up to which endpoints count")
    parser.add_argument("--limit", type=float, required=True, help="slack in ps up to which the stage files list endpoints")
    parser.add_argument("--floor", type=float, default=3.0, help="hold slack in ps that sign-off must keep")
    args = parser.parse_args()

    signoff = read_slacks(args.signoff)
    near = {name: slack for name, slack in signoff.items() if slack <= args.window}
    if not near:
        sys.exit(f"hold drift: no endpoint within {args.window} ps at sign-off")

    print(f"{len(near)} endpoints with sign-off hold slack up to {args.window:.1f} ps, "
          f"worst {min(near.values()):.2f} ps")
    print(f"{'stage':14s} {'ends':>6s} {'above':>6s} {'min':>7s} {'median':>7s} {'p99':>7s} {'max':>7s} {'margin':>7s}")
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stage = read_slacks(path)
        drifts = []
        above = 0
        for endpoint, slack in near.items():
            if endpoint in stage:
                drifts.append(stage[endpoint] - slack)
            else:
                above += 1
        if not drifts:
            sys.exit(f"hold drift: {name} lists none of the endpoints")
        # The stage reads an endpoint higher than sign-off by the drift, so a
        # repair margin of floor plus the largest drift keeps the floor
        print(f"{name:14s} {len(drifts):6d} {above:6d} {min(drifts):7.2f} {percentile(drifts, 0.5):7.2f} "
              f"{percentile(drifts, 0.99):7.2f} {max(drifts):7.2f} {args.floor + max(drifts):7.2f}")
        if above:
            print(f"  {above} endpoints read over {args.limit:.1f} ps at {name}, a drift over "
                  f"{args.limit - args.window:.1f} ps")


if __name__ == "__main__":
    main()
