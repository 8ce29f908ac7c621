#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# deep_design.py  Design list of the deep chip
# ---------------------------------------------------------------------------

import json
import sys

DEFINE = "FPIN_PACE_ESCALATION"


def moved(path, folder):
    for tree in ("model/", "tb/"):
        if path.startswith(tree) or path == tree.rstrip("/"):
            return f"{folder}/{path}"
    return path


def main(source, folder, target):
    design = json.load(open(source))
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]
    design["model"] = moved(design["model"], folder)

    # The RTL is the project's, with the chip's define for it and the bench
    design["defines"] = sorted(set(design.get("defines", [])) | {DEFINE})
    bench["defines"] = sorted(set(bench.get("defines", [])) | {DEFINE})

    unpatched = [path for path in bench["files"] if path.startswith(("model/", "tb/"))]
    if unpatched:
        sys.exit(f"deep design list: bench files outside the patched copy: {' '.join(unpatched)}")
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
