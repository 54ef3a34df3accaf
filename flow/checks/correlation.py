import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    worst = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                fields = line.split()
                if "worst" in fields:
                    worst = float(fields[fields.index("worst") + 1])
                continue
            slack, name = line.split(maxsplit=1)
            slacks[name.strip()] = float(slack)
    if not slacks or worst is None:
        raise ValueError(f"{path} holds no endpoint slack")
    return worst, slacks


def compare(extracted, estimate, count):
    worst = sorted(extracted, key=extracted.get)[:count]
    missing = [name for name in worst if name not in estimate]
    pairs = [(name, estimate[name] - extracted[name]) for name in worst if name in estimate]
    return worst, missing, pairs


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)]


def check(args):
    extracted_worst, extracted = read_slacks(args.extracted)
    estimate_worst, estimate = read_slacks(args.estimate)
    worst, missing, pairs = compare(extracted, estimate, args.count)
    mean_limit = args.mean_share * args.period
    endpoint_limit = args.endpoint_share * args.period
    label = args.label
    print(f"{label}: extracted WNS {extracted_worst:.3f} ns, estimate WNS {estimate_worst:.3f} ns, "
          f"{len(worst)} worst extracted endpoints, {len(missing)} missing from the estimate")
    if len(worst) < args.count:
        print(f"FAIL {label}: the extraction has {len(worst)} endpoints, fewer than {args.count}")
        return 1
    if missing:
        for name in missing[:10]:
            print(f"FAIL {label}: {name} is missing from the estimate")
        return 1

    differences = [difference for name, difference in pairs]
    mean = sum(differences) / len(differences)
    mean_absolute = sum(abs(value) for value in differences) / len(differences)
    largest_name, largest = max(pairs, key=lambda pair: abs(pair[1]))
    over = sum(1 for value in differences if abs(value) > endpoint_limit)
    optimistic = sum(1 for value in differences if value > 0)
    pessimistic = sum(1 for value in differences if value < 0)
    print(f"{label}: estimate less extracted, mean {mean:+.3f} ns (limit {mean_limit:.3f}), "
          f"mean magnitude {mean_absolute:.3f} ns, largest {largest:+.3f} ns at {largest_name} "
          f"(limit {endpoint_limit:.3f})")
    print(f"{label}: {optimistic} endpoints optimistic, {pessimistic} pessimistic, "
          f"{len(differences) - optimistic - pessimistic} equal, {over} beyond {endpoint_limit:.3f} ns")
    with open(args.table, "w") as handle:
        handle.write("extracted estimate difference endpoint\n")
        for name, difference in pairs:
            handle.write(f"{extracted[name]:.4f} {estimate[name]:.4f} {difference:+.4f} {name}\n")
    failed = abs(mean) > mean_limit or over > 0
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def margins(args):
    extracted_worst, extracted = read_slacks(args.extracted)
    rows = []
    for stage, path in zip(args.stages, args.estimates):
        estimate_worst, estimate = read_slacks(path)
        # Endpoints that a stage does not have yet, such as the scan enables before the scan swap, are passed over
        # and the next worst extracted endpoints taken instead.
        shared = {name: slack for name, slack in extracted.items() if name in estimate}
        worst, missing, pairs = compare(shared, estimate, args.count)
        missing = sorted(extracted, key=extracted.get)[:args.count]
        missing = [name for name in missing if name not in estimate]
        if len(pairs) < args.count:
            print(f"FAIL {stage}: only {len(pairs)} extracted endpoints are in {path}")
            return 1
        differences = [difference for name, difference in pairs]
        # The margin is what the stage's WNS lacks against the extracted WNS. It is never below zero, even where
        # the stage's estimate is pessimistic, so that every stage closes on its own estimate instead of leaning on
        # a later stage's repair. The target that the stage's repair aims at also covers nine in ten of the
        # critical endpoints' own losses.
        offset = estimate_worst - extracted_worst
        spread = percentile(differences, args.fraction)
        margin = math.ceil(max(0.0, offset) * 100.0) / 100.0
        target = math.ceil(max(0.0, offset, spread) * 100.0) / 100.0
        rows.append((stage, estimate_worst, offset, sum(differences) / len(differences), spread,
                     max(differences), len(missing), margin, target))
    print(f"extracted WNS {extracted_worst:.3f} ns over the {args.count} worst endpoints")
    print("stage   WNS      WNS offset  mean offset  "
          f"{args.fraction:.0%} offset  largest  passed over  margin  target")
    for stage, estimate_worst, offset, mean, spread, largest, missing, margin, target in rows:
        print(f"{stage:7} {estimate_worst:+7.3f}  {offset:+7.3f}     {mean:+7.3f}      {spread:+7.3f}     "
              f"{largest:+7.3f}  {missing:7d}      {margin:+.2f}   {target:+.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("label")
    checking.add_argument("extracted")
    checking.add_argument("estimate")
    checking.add_argument("table")
    checking.add_argument("--count", type=int, default=500)
    checking.add_argument("--period", type=float, default=7.51)
    checking.add_argument("--mean-share", type=float, default=0.03)
    checking.add_argument("--endpoint-share", type=float, default=0.08)
    deriving = commands.add_parser("margins")
    deriving.add_argument("extracted")
    deriving.add_argument("--stages", nargs="+", required=True)
    deriving.add_argument("--estimates", nargs="+", required=True)
    deriving.add_argument("--count", type=int, default=500)
    deriving.add_argument("--fraction", type=float, default=0.9)
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args)
        return margins(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
