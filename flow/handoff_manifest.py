#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py  Size and sha256 of each hand-off file
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder")
    parser.add_argument("files", nargs="+", help="files that serve every grade")
    parser.add_argument("--grade", nargs="+", action="append", default=[], metavar=("GRADE", "FILE"),
                        help="a grade's name and the files of that grade alone")
    parser.add_argument("--output", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    grades = {path: "all" for path in args.files}
    for grade, *paths in args.grade:
        if not paths:
            print(f"grade {grade} names no file", file=sys.stderr)
            return 1
        grades.update((path, grade) for path in paths)
    missing = [path for path in grades if not os.path.isfile(path)]
    if missing:
        print(f"missing hand-off files: {' '.join(missing)}", file=sys.stderr)
        return 1

    folder = os.path.dirname(os.path.abspath(args.output))
    names = {os.path.relpath(os.path.abspath(path), folder): path for path in grades}
    width = max(len(name) for name in names)
    grade_width = max(len("grade"), *(len(grade) for grade in grades.values()))
    lines = [f"# commit {args.commit}",
             f"# {'file':<{width - 2}}  {'grade':<{grade_width}}  {'bytes':>12}  sha256"]
    for name, path in sorted(names.items()):
        lines.append(f"{name:<{width}}  {grades[path]:<{grade_width}}  {os.path.getsize(path):>12}  {digest(path)}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest of {len(names)} files: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
