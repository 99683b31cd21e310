#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_clk_pin.py  deliberate test bug: clk pin moved one track
# ----------------------------------------------------------------------------

import re
import sys

# The path is relative, so that the fault damages the copy it runs in.
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/handoff/debander.lef"
with open(path) as handle:
    lines = handle.read().split("\n")

start = lines.index("  PIN clk")
for number in range(start, len(lines)):
    match = re.match(r"^(\s*RECT )(\S+) (\S+) (\S+) (\S+) ;$", lines[number])
    if match:
        break
else:
    sys.exit(f"{path}: pin clk has no rectangle")

# One south pin pitch (0.144 um) to the east
indent, lx, ly, ux, uy = match.groups()
lines[number] = f"{indent}{float(lx) + 0.144:.3f} {ly} {float(ux) + 0.144:.3f} {uy} ;"
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"{path}: clk moved to {lines[number].strip()}")
