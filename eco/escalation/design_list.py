# ---------------------------------------------------------------------------
# design_list.py  Design list of an ECO's patched copy
# ---------------------------------------------------------------------------

import json
import sys


def moved(path, folder):
    for tree in ("rtl/", "model/", "tb/"):
        if path.startswith(tree) or path == tree.rstrip("/"):
            return f"{folder}/{path}"
    return path


def main(source, folder, target):
    design = json.load(open(source))
    design["files"] = [moved(path, folder) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]
    design["model"] = moved(design["model"], folder)
    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(folder)]
    if unmoved:
        sys.exit(f"design list: files outside the patched copy: {' '.join(unmoved)}")
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
