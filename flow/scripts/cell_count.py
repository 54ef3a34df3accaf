#!/usr/bin/env python3
# Cell counts from Yosys statistics, without the buffers that mapping adds and without tie cells.

import json
import sys

rows = []
for label, path in zip(sys.argv[1::2], sys.argv[2::2]):
    with open(path) as handle:
        stat = json.load(handle)
    design = stat["design"]
    types = design["num_cells_by_type"]
    total = design["num_cells"]
    buffers = sum(count for name, count in types.items() if name.startswith("sg13g2_buf_"))
    ties = sum(count for name, count in types.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
    flops = sum(count for name, count in types.items() if "_df" in name or "_sdf" in name)
    macros = sum(count for name, count in types.items() if not name.startswith("sg13g2_"))
    cells = total - buffers - ties - macros
    area = design.get("area", 0.0)
    rows.append((label, cells, flops, buffers, ties, macros, area))

print(f"{'design':<24}{'cells':>8}{'flops':>8}{'buffers':>9}{'ties':>6}{'macros':>8}{'area um2':>12}")
for label, cells, flops, buffers, ties, macros, area in rows:
    print(f"{label:<24}{cells:>8}{flops:>8}{buffers:>9}{ties:>6}{macros:>8}{area:>12.0f}")
