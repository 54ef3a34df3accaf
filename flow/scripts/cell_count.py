#!/usr/bin/env python3

import json
import re
import sys

with open("build/kit/kit.tcl") as handle:
    libraries = re.search(r"set kit\(slow\) \{([^}]*)\}", handle.read()).group(1).split()
areas = {}
for path in libraries:
    with open(path) as handle:
        text = handle.read()
    for name, area in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text, re.M):
        areas[name] = float(area)

rows = []
for label, path in zip(sys.argv[1::2], sys.argv[2::2]):
    with open(path) as handle:
        types = json.load(handle)["design"]["num_cells_by_type"]
    buffers = sum(count for name, count in types.items() if name.startswith("sg13g2_buf_"))
    ties = sum(count for name, count in types.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
    macros = sum(count for name, count in types.items() if not name.startswith("sg13g2_"))
    flops = sum(count for name, count in types.items() if re.match(r"sg13g2_s?df", name))
    cells = sum(types.values()) - buffers - ties - macros
    area = sum(count * areas[name] for name, count in types.items()
               if name.startswith("sg13g2_") and not name.startswith("sg13g2_buf_") and name not in ("sg13g2_tiehi", "sg13g2_tielo"))
    rows.append((label, cells, flops, buffers, ties, macros, area))

print(f"{'design':<24}{'cells':>8}{'flops':>8}{'buffers':>9}{'ties':>6}{'macros':>8}{'cell area um2':>15}")
for label, cells, flops, buffers, ties, macros, area in rows:
    print(f"{label:<24}{cells:>8}{flops:>8}{buffers:>9}{ties:>6}{macros:>8}{area:>15.0f}")
