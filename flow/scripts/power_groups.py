"""Power of a sign-off run by group, from its power/instances.tsv."""
import argparse
import csv
import re
import sys

GROUPS = [
    "clock tree", "clock gates", "registers", "SRAMs", "lanes", "logic", "data buffers and delay cells",
    "fill, decap, taps and diodes",
]


def group(instance, cell):
    if re.search(r"lgcp", cell):
        return "clock gates"
    if re.match(r"(clkbuf_|clkload|clock_|pclk_root)", instance) or instance.endswith("_clock_buffer"):
        return "clock tree"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell == "demod_lane":
        return "lanes"
    if re.match(r"sg13g2_(s?dfr|sdfbb|dl[hl])", cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antennanp)|sg13g2_tap", cell):
        return "fill, decap, taps and diodes"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "data buffers and delay cells"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    args = parser.parse_args()
    cells = dict.fromkeys(GROUPS, 0)
    power = dict.fromkeys(GROUPS, 0.0)
    with open(args.instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"FAIL {args.instances}: no instances")
        return 1
    for row in rows:
        name = group(row["instance"], row["cell"])
        cells[name] += 1
        power[name] += float(row["total_w"]) * 1e3
    total = sum(power.values())
    print(f"{'group':32} {'cells':>7} {'mW':>8} {'share':>6}")
    for name in GROUPS:
        if cells[name]:
            print(f"{name:32} {cells[name]:7d} {power[name]:8.2f} {power[name] / total:6.1%}")
    print(f"{'total':32} {sum(cells.values()):7d} {total:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
