#!/usr/bin/env python3

import csv
import sys

import numpy

spef_path, table_path = sys.argv[1], sys.argv[2]
wire_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
cut_layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def unescape(name):
    return name.replace("\\", "")


# EXTRACTED TOTALS
names = {}
extracted = {}
with open(spef_path) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith(("*C_UNIT", "*R_UNIT")) and line.split()[1:] not in (["1", "PF"], ["1", "OHM"]):
            sys.exit(f"rc_fit: {spef_path}: units other than 1 PF and 1 OHM: {line.strip()}")
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = unescape(names.get(fields[1], fields[1]))
            extracted[net] = [float(fields[2]) * 1000.0, 0.0]
            section = None
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if section == "map" and line.startswith("*") and line[1:2].isdigit():
            key, value = line.split(None, 1)
            names[key] = value.strip()
            continue
        if line.startswith("*"):
            section = None
            continue
        if section == "res":
            fields = line.split()
            if len(fields) >= 4:
                extracted[net][1] += float(fields[3])

# ROUTED LENGTHS
rows = []
with open(table_path) as table:
    for row in csv.DictReader(table):
        row["net"] = unescape(row["net"])
        if row["net"] in extracted:
            rows.append(row)
print(f"nets: {len(rows)} with wires and parasitics, {len(extracted)} in the SPEF")


def fit(kind, min_length):
    chosen = [row for row in rows if row["type"] == kind]
    lengths = numpy.array([[float(row[layer]) for layer in wire_layers] for row in chosen])
    vias = numpy.array([[float(row.get(cut, 0) or 0) for cut in cut_layers] for row in chosen])
    capacitance = numpy.array([extracted[row["net"]][0] for row in chosen])
    resistance = numpy.array([extracted[row["net"]][1] for row in chosen])
    total = lengths.sum(axis=1)
    keep = total >= min_length
    lengths, vias, capacitance, resistance, total = lengths[keep], vias[keep], capacitance[keep], resistance[keep], total[keep]
    used = [index for index in range(len(wire_layers)) if lengths[:, index].sum() > 0.001 * lengths.sum()]
    used_cuts = [index for index in range(len(cut_layers)) if vias[:, index].sum() > 0]
    print(f"\n{kind}: {len(total)} nets of at least {min_length} um, {total.sum():.0f} um in all")
    for index in range(len(wire_layers)):
        print(f"  {wire_layers[index]:10s} {lengths[:, index].sum() / total.sum() * 100:6.2f}% of length")

    # Capacitance by layer
    solution, *_ = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)
    predicted = lengths[:, used] @ solution
    print("  capacitance fF/um: " + ", ".join(f"{wire_layers[i]} {value:.4f}" for i, value in zip(used, solution)))
    report("capacitance", predicted, capacitance)

    # Resistance by layer and via
    design = numpy.hstack([lengths[:, used], vias[:, used_cuts]])
    solution, *_ = numpy.linalg.lstsq(design, resistance, rcond=None)
    predicted = design @ solution
    count = len(used)
    print("  resistance ohm/um: " + ", ".join(f"{wire_layers[i]} {value:.4f}" for i, value in zip(used, solution[:count])))
    print("  via ohm: " + ", ".join(f"{cut_layers[i]} {value:.2f}" for i, value in zip(used_cuts, solution[count:])))
    report("resistance", predicted, resistance)

    # Resistance by layer alone, as the estimate sees it
    solution, *_ = numpy.linalg.lstsq(lengths[:, used], resistance, rcond=None)
    print("  resistance without vias ohm/um: " + ", ".join(f"{wire_layers[i]} {value:.4f}" for i, value in zip(used, solution)))
    report("resistance without vias", lengths[:, used] @ solution, resistance)

    # One value for the whole net
    for label, values in (("capacitance", capacitance), ("resistance", resistance)):
        single = values.sum() / total.sum()
        print(f"  single {label} per um (ratio of sums): {single:.4f}")
        report(f"single {label}", total * single, values)

    # Vias weigh less on long nets, where wire resistance counts
    print("  by routed length: nets, fF/um, ohm/um with vias, vias per 100 um")
    for low, high in ((10, 50), (50, 200), (200, 500), (500, 1e9)):
        band = (total >= low) & (total < high)
        if band.any():
            print(f"    {low:4d} to {high:<6g} um {band.sum():6d} {capacitance[band].sum() / total[band].sum():.4f} "
                  f"{resistance[band].sum() / total[band].sum():.3f} {vias[band].sum() / total[band].sum() * 100:.2f}")
    long = total >= long_length
    single = resistance[long].sum() / total[long].sum()
    print(f"  resistance per um with vias on nets of at least {long_length} um: {single:.4f}")
    report(f"resistance of nets over {long_length} um", total[long] * single, resistance[long])


def report(label, predicted, measured):
    error = (predicted - measured) / measured
    weighted = (predicted.sum() - measured.sum()) / measured.sum()
    print(f"    {label}: per-net error mean {error.mean() * 100:+.1f}%, spread {error.std() * 100:.1f}%, "
          f"median {numpy.median(error) * 100:+.1f}%, 5-95% [{numpy.percentile(error, 5) * 100:+.1f}, "
          f"{numpy.percentile(error, 95) * 100:+.1f}]%, sum {weighted * 100:+.2f}%")


minimum = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
long_length = float(sys.argv[4]) if len(sys.argv) > 4 else 200.0
for kind in ("signal", "clock"):
    fit(kind, minimum)
