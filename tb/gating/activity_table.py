#!/usr/bin/env python3
"""Activity and gating decision tables of one lane from a workload log of the activity monitor."""

import os
import re
import sys

from groups import GROUPS

FREQUENCY_MHZ = 133.12
CLOCK_SLEW_NS = 0.15        # register clock pin slew taken for the table lookups
PIN_LOAD_PF = 0.00294       # sg13g2_sdfrbpq_1 CLK pin
WIRE_LOAD_PF = 0.0012       # route to each register below a gate
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")


def cell_text(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"activity_table: {cell} not in {LIBERTY}")
    end = text.find("\n  cell (", start + 10)
    return text[start:end]


def block(text, start):
    """The text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise SystemExit("activity_table: unbalanced Liberty group")


def pin_text(cell, pin):
    match = re.search(r"pin \(\"?%s\"?\)" % pin, cell)
    if match is None:
        raise SystemExit(f"activity_table: pin {pin} missing")
    return block(cell, match.end())


def internal_groups(pin):
    """(when, related_pin, {rise_power|fall_power: (index_1, index_2, rows)}) of each internal_power group."""
    groups = []
    for match in re.finditer(r"internal_power \(\)", pin):
        body = block(pin, match.end())
        when = re.search(r'when : "([^"]*)"', body)
        related = re.search(r'related_pin : "([^"]*)"', body)
        tables = {}
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r" \([^)]*\)", body)
            table = block(body, found.end())
            index_1 = re.search(r'index_1 \("([^"]*)"\)', table)
            index_2 = re.search(r'index_2 \("([^"]*)"\)', table)
            values = re.search(r"values \((.*?)\);", table, re.S).group(1)
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            tables[kind] = ([float(x) for x in index_1.group(1).split(",")] if index_1 else [0.0],
                            [float(x) for x in index_2.group(1).split(",")] if index_2 else [0.0], rows)
        groups.append((when.group(1) if when else "", related.group(1) if related else "", tables))
    return groups


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            fraction = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + fraction * (values[i + 1] - values[i])


def lookup(table, slew, load=0.0):
    index_1, index_2, rows = table
    if len(rows) == 1:
        return interpolate(index_1, rows[0], slew)
    column = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index_1, column, slew)


def energy(group, slew, load=0.0):
    """Rise plus fall internal energy of one group, pJ."""
    tables = group[2]
    return lookup(tables["rise_power"], slew, load) + lookup(tables["fall_power"], slew, load)


def kit_energies():
    text = open(LIBERTY).read()
    flop = cell_text(text, "sg13g2_sdfrbpq_1")
    gate = cell_text(text, "sg13g2_slgcp_1")
    logic = cell_text(text, "sg13g2_and4_1")

    # Flop clock pin in mission mode, D equal to Q (no load)
    clock_groups = [g for g in internal_groups(pin_text(flop, "CLK")) if "!SCE" in g[0]]
    flop_clock = sum(energy(g, CLOCK_SLEW_NS) for g in clock_groups) / len(clock_groups)

    # Gate clock pin (every cycle), its output arc (enabled cycles) and its enable pin (each transition)
    gate_clock = energy(internal_groups(pin_text(gate, "CLK"))[0], CLOCK_SLEW_NS)
    gate_output = internal_groups(pin_text(gate, "GCLK"))[0]
    gate_enable = [g for g in internal_groups(pin_text(gate, "GATE")) if g[0] == ""][0]
    gate_enable_energy = energy(gate_enable, 0.1) / 2.0
    and_energy = energy(internal_groups(pin_text(logic, "X"))[0], 0.1, 0.005) / 2.0
    return flop_clock, gate_clock, gate_output, gate_enable_energy, and_energy


# Decision of each group, by the start of its name: gated, or kept with the reason
DECISIONS = [
    ("ingest carrier", "kept: enable is the smp_start input"),
    ("ingest accumulator", "kept: enable holds the smp_start and smp_valid inputs"),
    ("ingest chirp_current", "kept: enable holds the smp_valid input"),
    ("ingest chirp_next", "gated"),
    ("ingest raw", "gated on ready"),
    ("ingest scaled", "gated on raw_valid"),
    ("fit ", "gated"),
    ("scan ", "gated"),
    ("report applied", "kept: enable is the smp_start input"),
    ("report next", "gated"),
    ("report head", "kept: enable holds the rpt_ready input"),
    ("report entry", "gated"),
    ("report threshold", "kept: loaded every cycle by the interface"),
    ("sequencer subtraction", "gated"),
    ("sequencer shape", "kept: not yet gated"),
    ("lane table read", "gated"),
    ("lane bank write", "gated"),
    ("bank capture", "kept: read capture at the macro pins"),
    ("butterfly", "kept: pipeline, see the record"),
    ("operands", "kept: loaded and read every cycle"),
]


def decision(name):
    for start, text in DECISIONS:
        if name.startswith(start):
            return text
    raise SystemExit(f"activity_table: no decision for {name}")


def main():
    log, instance = sys.argv[1], sys.argv[2]
    counts = {}
    pattern = re.compile(r"^ACTIVITY (\S+?)\.u_gating_activity\S* group (\d+) cycles (\d+) loads (\d+) changes (\d+)")
    for line in open(log):
        match = pattern.match(line)
        if match and match.group(1) == instance:
            counts[int(match.group(2))] = tuple(int(x) for x in match.group(3, 4, 5))
    if len(counts) != len(GROUPS):
        raise SystemExit(f"activity_table: {len(counts)} groups of {instance} in {log}, expected {len(GROUPS)}")

    flop_clock, gate_clock, gate_output, gate_enable, and_energy = kit_energies()
    cycle_ns = 1000.0 / FREQUENCY_MHZ
    print(f"kit energies at the typical corner, clock slew {CLOCK_SLEW_NS} ns: sg13g2_sdfrbpq_1 CLK {flop_clock:.5f} pJ "
          f"a cycle, sg13g2_slgcp_1 CLK {gate_clock:.5f} pJ a cycle, GATE {gate_enable:.5f} pJ a transition, "
          f"sg13g2_and4_1 {and_energy:.5f} pJ a transition")
    print(f"{'group':28s} {'regs':>5s} {'load %':>8s} {'change %':>8s} {'saving uW':>10s} {'cost uW':>8s}  "
          f"{'kind':11s} decision")
    total_saving = 0.0
    gated_registers = 0
    for index, (name, registers, _, _, kind) in enumerate(GROUPS):
        cycles, loads, changes = counts[index]
        load_fraction = loads / cycles
        change_fraction = changes / cycles
        saving = registers * flop_clock * (1.0 - load_fraction) / cycle_ns * 1000.0
        output_load = registers * (PIN_LOAD_PF + WIRE_LOAD_PF)
        enable_toggles = 2.0 * min(load_fraction, 1.0 - load_fraction)
        cost_pj = (gate_clock + load_fraction * energy(gate_output, CLOCK_SLEW_NS, min(output_load, 0.3))
                   + enable_toggles * (gate_enable + 2.0 * and_energy))
        cost = cost_pj / cycle_ns * 1000.0
        print(f"{name:28s} {registers:5d} {100 * load_fraction:8.2f} {100 * change_fraction:8.2f} {saving:10.1f} "
              f"{cost:8.1f}  {kind:11s} {decision(name)}")
        if decision(name).startswith("gated"):
            total_saving += saving - cost
            gated_registers += registers
    print(f"cycles counted: {cycles}")
    print(f"gated: {gated_registers} registers, saving less cost {total_saving / 1000.0:.2f} mW")


if __name__ == "__main__":
    main()
