# ---------------------------------------------------------------------------
# lef_pins.py  An abstract with its pin blocks in name order
# ---------------------------------------------------------------------------
# The abstract writer lists the pins in the database's order, which reading
# a DEF back changes, so two abstracts of one layout can differ in order
# alone. Each PIN block is moved, whole and unchanged, into name order in
# place of the first; comment lines are dropped. Every other line keeps its
# place.

import re
import sys


def main(path):
    lines = [line for line in open(path).read().splitlines() if not line.lstrip().startswith("#")]
    blocks = {}
    output = []
    first = None
    index = 0
    while index < len(lines):
        found = re.match(r"^\s*PIN\s+(\S+)\s*$", lines[index])
        if not found:
            output.append(lines[index])
            index += 1
            continue
        name = found.group(1)
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"lef pins: PIN {name} in {path} has no END")
        if name in blocks:
            sys.exit(f"lef pins: PIN {name} twice in {path}")
        blocks[name] = lines[index:end + 1]
        if first is None:
            first = len(output)
            output.append(None)
        index = end + 1
    if first is not None:
        output[first:first + 1] = [line for name in sorted(blocks) for line in blocks[name]]
    print("\n".join(output))


if __name__ == "__main__":
    main(sys.argv[1])
