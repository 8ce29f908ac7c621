#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_inputs.py  Input files of a sign-off run, by name
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Print the paths of the inputs that a sign-off report lists, "
                                                 "each named by its file name, and fail unless each is unchanged")
    parser.add_argument("report")
    parser.add_argument("names", nargs="+")
    parser.add_argument("--root", default=".", help="the folder that the report's paths count from")
    args = parser.parse_args()

    with open(args.report) as handle:
        inputs = json.load(handle).get("inputs", {})

    paths = []
    for name in args.names:
        found = [path for path in inputs if os.path.basename(path) == name]
        if len(found) != 1:
            print(f"{args.report} lists {len(found)} inputs named {name}, expected one", file=sys.stderr)
            return 1
        path = os.path.join(args.root, found[0])
        if not os.path.isfile(path) or digest(path) != inputs[found[0]]:
            print(f"{found[0]} is not the file that sign-off read: it changed or is missing", file=sys.stderr)
            return 1
        paths.append(os.path.abspath(path))
    print(" ".join(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
