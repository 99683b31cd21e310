#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_spef_nets.py  SPEF with two loaded nets left out
# ----------------------------------------------------------------------------
# deliberate test bug: the parasitics of one clock net and one data net are
# dropped, so the clock report must reject the file.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
data_net = sys.argv[3] if len(sys.argv) > 3 else "_000001_"
dropped = {"clknet_leaf_0_clk", data_net}

with open(source) as handle:
    lines = handle.read().split("\n")

names = {}
for line in lines:
    match = re.match(r"^\*(\d+) (\S+)$", line)
    if match:
        names["*" + match.group(1)] = match.group(2)
    elif line.startswith("*D_NET"):
        break

kept = []
skipping = False
removed = []
for line in lines:
    if line.startswith("*D_NET"):
        net = line.split()[1]
        skipping = names.get(net, net) in dropped
        if skipping:
            removed.append(names.get(net, net))
    if not skipping:
        kept.append(line)
    elif line.startswith("*END"):
        skipping = False

if sorted(removed) != sorted(dropped):
    sys.exit(f"drop_spef_nets: found {removed}, expected {sorted(dropped)}")
with open(target, "w") as handle:
    handle.write("\n".join(kept))
print(f"drop_spef_nets: removed {', '.join(sorted(removed))}")
