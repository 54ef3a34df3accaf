#!/usr/bin/env python3

import argparse
import csv
import os
import sys

import numpy


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Each net's total capacitance in fF and the sum of its resistors in ohm."""
    scale = {"PF": 1000.0, "FF": 1.0}
    ohms = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    c_unit = 1000.0
    r_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * scale[fields[2]]
                continue
            if line.startswith("*R_UNIT"):
                fields = line.split()
                r_unit = float(fields[1]) * ohms[fields[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * c_unit, 0.0]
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
                    nets[net][1] += float(fields[3]) * r_unit
    if not nets:
        sys.exit(f"rc_fit: {path} holds no nets")
    return nets


class Level:
    """One routed database: the estimator's lengths and vias of each net, its routed ones and its extraction."""

    def __init__(self, name, folder, spef):
        self.name = name
        self.probes = []
        with open(os.path.join(folder, "guide.layers")) as handle:
            for line in handle:
                probe, layer, cut = line.split()
                self.probes.append((int(probe), layer, cut))
        self.layers = [layer for _, layer, _ in self.probes]
        self.cuts = [cut for _, _, cut in self.probes]
        self.extracted = read_spef(spef)
        self.model = read_spef(os.path.join(folder, "guide.model.spef"))
        self.guide = {}
        for probe, layer, cut in self.probes:
            # 1 pF/um gives the length in pF, read here in fF; 1 kohm a via gives the vias in kohm, read in ohm.
            for net, (capacitance, resistance) in read_spef(os.path.join(folder, f"guide.{probe}.spef")).items():
                entry = self.guide.setdefault(net, {})
                entry[layer] = capacitance / 1000.0
                entry[cut] = resistance / 1000.0
        self.steiner = {net: values[0] / 1000.0 for net, values in read_spef(os.path.join(folder, "steiner.spef")).items()}
        self.routed = {}
        self.types = {}
        with open(os.path.join(folder, "routed.csv")) as handle:
            for row in csv.DictReader(handle):
                net = unescape(row.pop("net"))
                self.types[net] = row.pop("type")
                self.routed[net] = {key: float(value) for key, value in row.items()}
        self.nets = sorted(net for net in self.extracted if net in self.guide and net in self.types
                           and sum(self.guide[net].get(layer, 0.0) for layer in self.layers) > 0.0)
        unmatched = len([net for net in self.extracted if net not in self.guide])
        print(f"{name}: {len(self.nets)} nets with an estimate and an extraction, {unmatched} extracted nets "
              f"without an estimate")


def lstsq(design, target, weighting="size"):
    # An extracted net sums many pieces of wire, so its error grows with its size: rows weigh 1/sqrt(value).
    weight = numpy.ones(len(target))
    if weighting == "size":
        weight = 1.0 / numpy.sqrt(numpy.maximum(target, 1e-3 * target.mean()))
    solution, *_ = numpy.linalg.lstsq(design * weight[:, None], target * weight, rcond=None)
    return solution


def residuals(label, predicted, measured):
    keep = measured > 0
    error = (predicted[keep] - measured[keep]) / measured[keep]
    total = (predicted.sum() - measured.sum()) / measured.sum()
    print(f"    {label}: per-net error median {numpy.median(error) * 100:+.1f}%, 5-95% "
          f"[{numpy.percentile(error, 5) * 100:+.1f}, {numpy.percentile(error, 95) * 100:+.1f}]%, "
          f"sum {total * 100:+.2f}%")


def compare(levels):
    """Totals by layer: the estimator's guide lengths and vias against the routed ones, and C and R in all."""
    for level in levels:
        print(f"\n{level.name}: estimator against routed wires, all nets with both")
        for layer in level.layers:
            guide = sum(level.guide[net].get(layer, 0.0) for net in level.nets)
            routed = sum(level.routed[net].get(layer, 0.0) for net in level.nets)
            if guide or routed:
                print(f"  {layer:10s} guide {guide:12.0f} um, routed {routed:12.0f} um, ratio {guide / max(routed, 1):.3f}")
        for cut in level.cuts:
            guide = sum(level.guide[net].get(cut, 0.0) for net in level.nets)
            routed = sum(level.routed[net].get(cut, 0.0) for net in level.nets)
            if guide or routed:
                print(f"  {cut:10s} guide {guide:12.0f} vias, routed {routed:12.0f} vias, ratio {guide / max(routed, 1):.3f}")
        for index, label, unit in ((0, "C", "fF"), (1, "R", "ohm")):
            model = sum(level.model[net][index] for net in level.nets if net in level.model)
            extracted = sum(level.extracted[net][index] for net in level.nets)
            print(f"  {label} estimate {model:12.0f} {unit}, extracted {extracted:12.0f} {unit}, "
                  f"ratio {model / extracted:.3f}")
        steiner = sum(level.steiner.get(net, 0.0) for net in level.nets)
        routed = sum(sum(level.routed[net].get(layer, 0.0) for layer in level.layers) for net in level.nets)
        print(f"  Steiner {steiner:12.0f} um, routed {routed:12.0f} um, ratio {steiner / routed:.3f}")


def fit(levels, minimum, weighting):
    layers = levels[0].layers
    cuts = levels[0].cuts
    for level in levels[1:]:
        if level.layers[:len(layers)] != layers[:len(level.layers)]:
            sys.exit("rc_fit: the levels' layers differ")
        if len(level.layers) > len(layers):
            layers, cuts = level.layers, level.cuts
    rows = [(level, net) for level in levels for net in level.nets
            if sum(level.guide[net].get(layer, 0.0) for layer in layers) >= minimum]
    lengths = numpy.array([[level.guide[net].get(layer, 0.0) for layer in layers] for level, net in rows])
    vias = numpy.array([[level.guide[net].get(cut, 0.0) for cut in cuts] for level, net in rows])
    capacitance = numpy.array([level.extracted[net][0] for level, net in rows])
    resistance = numpy.array([level.extracted[net][1] for level, net in rows])
    total = lengths.sum(axis=0).sum()
    used = [index for index in range(len(layers)) if lengths[:, index].sum() > 1e-4 * total]
    used_cuts = [index for index in range(len(cuts)) if vias[:, index].sum() > 1e-4 * vias.sum()]
    print(f"\nglobal route: {len(rows)} nets of at least {minimum} um of guide over "
          + ", ".join(f"{level.name} {sum(1 for row in rows if row[0] is level)}" for level in levels))
    for index in used:
        print(f"  {layers[index]:10s} {lengths[:, index].sum() / total * 100:6.2f}% of guide length")

    # Extraction against routed length
    # OpenRCX takes a fixed resistance per micron and per via, so this fit shows the layers' true values. A layer
    # or cut with under 1% of the guide's length or vias keeps these values, since the guide fit has too few nets.
    routed = numpy.array([[level.routed[net].get(layer, 0.0) for layer in layers] for level, net in rows])
    routed_vias = numpy.array([[level.routed[net].get(cut, 0.0) for cut in cuts] for level, net in rows])
    true_c = lstsq(routed[:, used], capacitance, weighting)
    true_r = lstsq(numpy.hstack([routed[:, used], routed_vias[:, used_cuts]]), resistance, weighting)
    print("  routed C fF/um: " + ", ".join(f"{layers[i]} {value:.4f}" for i, value in zip(used, true_c)))
    print("  routed R ohm/um: " + ", ".join(f"{layers[i]} {value:.4f}" for i, value in zip(used, true_r)))
    print("  routed via ohm: " + ", ".join(f"{cuts[i]} {value:.2f}" for i, value in zip(used_cuts, true_r[len(used):])))
    residuals("C on routed length", routed[:, used] @ true_c, capacitance)
    minor = [k for k, i in enumerate(used) if lengths[:, i].sum() < 0.01 * total]
    minor_cuts = [k for k, i in enumerate(used_cuts) if vias[:, i].sum() < 0.01 * vias.sum()]
    major = [k for k in range(len(used)) if k not in minor]
    major_cuts = [k for k in range(len(used_cuts)) if k not in minor_cuts]

    # Capacitance by layer
    guide = lengths[:, used]
    c_fit = true_c.copy()
    fixed = guide[:, minor] @ true_c[minor]
    c_fit[major] = lstsq(guide[:, major], capacitance - fixed, weighting)
    print("  C fF/um: " + ", ".join(f"{layers[i]} {value:.4f}" for i, value in zip(used, c_fit)))
    residuals("C", guide @ c_fit, capacitance)

    # Resistance by layer and via
    design = numpy.hstack([guide, vias[:, used_cuts]])
    r_fit = true_r.copy()
    free = major + [len(used) + k for k in major_cuts]
    held = [k for k in range(len(r_fit)) if k not in free]
    fixed = design[:, held] @ true_r[held]
    r_fit[free] = lstsq(design[:, free], resistance - fixed, weighting)
    print("  R ohm/um: " + ", ".join(f"{layers[i]} {value:.4f}" for i, value in zip(used, r_fit[:len(used)])))
    print("  via ohm: " + ", ".join(f"{cuts[i]} {value:.2f}" for i, value in zip(used_cuts, r_fit[len(used):])))
    residuals("R", design @ r_fit, resistance)
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        sys.exit("rc_fit: a fitted value is not positive")
    for level in levels:
        mask = numpy.array([row[0] is level for row in rows])
        residuals(f"{level.name} C", guide[mask] @ c_fit, capacitance[mask])
        residuals(f"{level.name} R", design[mask] @ r_fit, resistance[mask])
    layer_values = [(layers[i], r_fit[k], c_fit[k]) for k, i in enumerate(used)]
    via_values = [(cuts[i], r_fit[len(used) + k]) for k, i in enumerate(used_cuts)]

    # Single wire values of the placement estimate
    wire_values = {}
    for kind in ("signal", "clock"):
        chosen = [(level, net) for level, net in rows if level.types[net] == kind and level.steiner.get(net, 0.0) > 0.0]
        if not chosen:
            print(f"\nplacement {kind}: no net has a placement estimate")
            wire_values[kind] = None
            continue
        steiner = numpy.array([level.steiner[net] for level, net in chosen])
        chosen_c = numpy.array([level.extracted[net][0] for level, net in chosen])
        chosen_r = numpy.array([level.extracted[net][1] for level, net in chosen])
        c_value = lstsq(steiner[:, None], chosen_c, weighting)[0]
        r_value = lstsq(steiner[:, None], chosen_r, weighting)[0]
        print(f"\nplacement {kind}: {len(chosen)} nets, R {r_value:.4f} ohm/um, C {c_value:.4f} fF/um")
        residuals("C", steiner * c_value, chosen_c)
        residuals("R", steiner * r_value, chosen_r)
        wire_values[kind] = (r_value, c_value)
    return layer_values, via_values, wire_values


def write_table(path, command, sources, layer_values, via_values, wire_values, layers_only):
    with open(path, "w") as table:
        table.write(f"# Generated by {command} from {', '.join(sources)}\n")
        if layers_only:
            table.write("# Layer and via values only: it is read after a table that gives the set_wire_rc values.\n")
        table.write("foreach {layer resistance capacitance} {\n")
        for layer, resistance, capacitance in layer_values:
            table.write(f"    {layer} {resistance * 1e-3:.4e} {capacitance * 1e-3:.4e}\n")
        table.write("} {\n    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance\n}\n")
        table.write("foreach {cut resistance} {\n")
        for cut, resistance in via_values:
            table.write(f"    {cut} {resistance * 1e-3:.4e}\n")
        table.write("} {\n    set_layer_rc -via $cut -resistance $resistance\n}\n")
        for kind in ("signal", "clock") if not layers_only else ():
            resistance, capacitance = wire_values[kind]
            table.write(f"set_wire_rc -{kind} -resistance {resistance * 1e-3:.4e} -capacitance {capacitance * 1e-3:.4e}\n")


def read_paths(path):
    paths = {}
    endpoint = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "endpoint":
                endpoint = fields[1]
                paths[endpoint] = []
                continue
            paths[endpoint].append((float(fields[0]), fields[1], unescape(fields[2])))
    return paths


def paths(args):
    """Worst endpoints net by net: each net's wire and driver delays in both sessions beside its RC figures."""
    level = Level(args.level, args.folder, args.spef)
    estimate = read_paths(args.estimate)
    extracted = read_paths(args.extracted)
    factor = args.spread
    print(f"{'endpoint / net':58s} {'d est':>6s} {'d ext':>6s} {'C est':>6s} {'C ext':>6s} {'R est':>6s} "
          f"{'R ext':>6s} {'guide':>6s} {'route':>6s} {'via g':>5s} {'via r':>5s}  layers guide/routed um")
    for endpoint, points in extracted.items():
        if endpoint not in estimate:
            print(f"{endpoint}: not in the estimate's paths")
            continue
        arrival = {pin: time for time, pin, net in estimate[endpoint]}
        print(f"{endpoint} extracted {points[-1][0]:.3f} estimate {estimate[endpoint][-1][0]:.3f} ns")
        # A net's stage runs from its driver's input to its load, which takes in the driver's load delay.
        for index in range(1, len(points)):
            driver, load = points[index - 1], points[index]
            if driver[1].rpartition("/")[0] == load[1].rpartition("/")[0] and "/" in driver[1]:
                continue
            start = points[index - 2] if index >= 2 else driver
            if start[1] not in arrival or load[1] not in arrival:
                continue
            net = load[2]
            delay_est = arrival[load[1]] - arrival[start[1]]
            delay_ext = load[0] - start[0]
            if net not in level.guide:
                print(f"  {net[:56]:56s} {delay_est:6.3f} {delay_ext:6.3f}")
                continue
            guide = level.guide[net]
            routed = level.routed.get(net, {})
            model = level.model.get(net, (0.0, 0.0))
            extraction = level.extracted.get(net, (0.0, 0.0))
            layers = " ".join(f"{layer[-1] if layer[-1].isdigit() else 'T'}:{guide.get(layer, 0):.0f}/"
                              f"{routed.get(layer, 0):.0f}" for layer in level.layers
                              if guide.get(layer, 0) or routed.get(layer, 0))
            print(f"  {net[:56]:56s} {delay_est:6.3f} {delay_ext:6.3f} {model[0] * factor:6.1f} "
                  f"{extraction[0] * factor:6.1f} {model[1]:6.0f} {extraction[1]:6.0f} "
                  f"{sum(guide.get(layer, 0) for layer in level.layers):6.0f} "
                  f"{sum(routed.get(layer, 0) for layer in level.layers):6.0f} "
                  f"{sum(guide.get(cut, 0) for cut in level.cuts):5.0f} {sum(routed.get(cut, 0) for cut in level.cuts):5.0f}"
                  f"  {layers}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fitting = commands.add_parser("fit")
    fitting.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SPEF"))
    fitting.add_argument("--table", required=True)
    fitting.add_argument("--generator", required=True)
    fitting.add_argument("--sources", nargs="+", required=True)
    fitting.add_argument("--minimum", type=float, default=1.0)
    fitting.add_argument("--weighting", choices=("size", "plain"), default="size")
    fitting.add_argument("--layers-only", action="store_true",
                         help="write the global route's layer and via values, not the placement's set_wire_rc")
    fitting.add_argument("--clock", nargs=2, type=float, metavar=("R", "C"),
                         help="set_wire_rc -clock values in ohm/um and fF/um where no clock net has a placement estimate")
    detail = commands.add_parser("paths")
    detail.add_argument("level")
    detail.add_argument("folder")
    detail.add_argument("spef")
    detail.add_argument("estimate")
    detail.add_argument("extracted")
    detail.add_argument("--spread", type=float, default=1.12)
    args = parser.parse_args()
    if args.command == "paths":
        paths(args)
        return 0
    levels = [Level(name, folder, spef) for name, folder, spef in args.level]
    compare(levels)
    layer_values, via_values, wire_values = fit(levels, args.minimum, args.weighting)
    for kind, values in wire_values.items():
        if values is None:
            if kind != "clock" or not args.clock:
                sys.exit(f"rc_fit: no {kind} net to fit set_wire_rc -{kind} to, and no value given")
            wire_values[kind] = tuple(args.clock)
            print(f"placement {kind}: R {args.clock[0]:.4f} ohm/um, C {args.clock[1]:.4f} fF/um as given")
    write_table(args.table, args.generator, args.sources, layer_values, via_values, wire_values, args.layers_only)
    print(f"\nwritten {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
