#!/usr/bin/env python3
"""Production cell list of the kit set-up, with each level's instance count from its final netlist."""

import re
import sys
from collections import Counter

if len(sys.argv) < 3:
    sys.exit("usage: cell_list.py KIT_DIR OUTPUT [LEVEL NETLIST]...")
kit_dir, output = sys.argv[1], sys.argv[2]
levels = sys.argv[3:]
if len(levels) % 2:
    sys.exit("cell_list: a level without its netlist")

# KIT
with open(f"{kit_dir}/kit.tcl") as handle:
    kit = handle.read()
match = re.search(r"^set kit\(slow\) \{(\S+)", kit, re.M)
if not match:
    sys.exit(f"cell_list: no slow Liberty in {kit_dir}/kit.tcl")
with open(match.group(1)) as handle:
    cells = sorted(set(re.findall(r"^\s*cell\s*\(\s*\"?(sg13g2_\w+?)\"?\s*\)", handle.read(), re.M)))
if not cells:
    sys.exit(f"cell_list: no cells in {match.group(1)}")

stages = ["synth", "place", "hold", "cts"]
dont_use = {}
for stage in stages:
    with open(f"{kit_dir}/dont_use.{stage}") as handle:
        dont_use[stage] = set(handle.read().split())
    unknown = dont_use[stage] - set(cells)
    if unknown:
        sys.exit(f"cell_list: dont_use.{stage} names cells the library lacks: {' '.join(sorted(unknown))}")

# NETLISTS
counts = {}
for level, netlist in zip(levels[::2], levels[1::2]):
    with open(netlist) as handle:
        counts[level] = Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", handle.read(), re.M))
    if not counts[level]:
        sys.exit(f"cell_list: no library cells in {netlist}")

# USE
# Fillers, antenna diodes and the clock gate are kept from every repair and placed by their own steps.
def use(cell):
    allowed = [stage for stage in stages if cell not in dont_use[stage]]
    if "synth" in allowed:
        return "kept"
    if allowed == ["hold"]:
        return "hold repair only"
    if allowed == ["cts"]:
        return "clock tree only"
    if cell.startswith("sg13g2_sdf") and allowed:
        return "scan swap and repair"
    if allowed:
        return "repair only"
    return "removed"


rows = [(cell, use(cell)) for cell in cells]
tally = Counter(kind for _, kind in rows)
removed_from_synthesis = len(dont_use["synth"])

with open(output, "w") as handle:
    handle.write(f"# Written by flow/scripts/cell_list.py from {kit_dir}.\n")
    handle.write(f"# library cells {len(cells)}, kept {tally['kept']}, removed from synthesis {removed_from_synthesis}: "
                 f"hold repair only {tally['hold repair only']}, clock tree only {tally['clock tree only']}, "
                 f"scan swap and repair {tally['scan swap and repair']}, repair only {tally['repair only']}, "
                 f"removed {tally['removed']}\n")
    header = ["cell", "use"] + [f"dont_use.{stage}" for stage in stages] + [f"{level} instances" for level in counts]
    handle.write("\t".join(header) + "\n")
    for cell, kind in rows:
        flags = ["yes" if cell in dont_use[stage] else "no" for stage in stages]
        handle.write("\t".join([cell, kind] + flags + [str(counts[level][cell]) for level in counts]) + "\n")

for level in counts:
    stray = set(counts[level]) - set(cells)
    if stray:
        sys.exit(f"cell_list: {level} uses cells the library lacks: {' '.join(sorted(stray))}")
print(f"cell list: {len(cells)} cells, kept {tally['kept']}, removed from synthesis {removed_from_synthesis} "
      f"(hold repair only {tally['hold repair only']}, clock tree only {tally['clock tree only']}, "
      f"scan swap and repair {tally['scan swap and repair']}, removed {tally['removed']})")
