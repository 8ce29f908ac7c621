# ---------------------------------------------------------------------------
# lef_pins_moved.py  Abstract with its last pin block moved first
# ---------------------------------------------------------------------------

import re
import sys

lines = open(sys.argv[1]).read().splitlines()
starts = [index for index, line in enumerate(lines) if re.match(r"^\s*PIN\s+\S+\s*$", line)]
if len(starts) < 2:
    sys.exit(f"lef pins moved: fewer than two pins in {sys.argv[1]}")
name = lines[starts[-1]].split()[1]
end = next(index for index in range(starts[-1], len(lines)) if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[index]))
block = lines[starts[-1]:end + 1]
rest = lines[:starts[-1]] + lines[end + 1:]
open(sys.argv[2], "w").write("\n".join(rest[:starts[0]] + block + rest[starts[0]:]) + "\n")
