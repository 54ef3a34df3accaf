#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
] + [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                 "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
]
HARNESS = os.path.join(ROOT, "tb", "xprop", "xprop_tb.sv")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if "rror" in line][:10]
        raise CheckError(f"{command[0]} exit {result.returncode} (log {log})" +
                         ("\n  " + "\n  ".join(errors) if errors else ""))
    return text, time.time() - start


def check(args):
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]

    # A bad input stands in for one RTL file, which must be among the design's files.
    for replacement in args.replace:
        original, _, substitute = replacement.partition("=")
        original = os.path.join(ROOT, original)
        if original not in sources:
            raise CheckError(f"{original} is not a file of {args.design}")
        sources[sources.index(original)] = os.path.abspath(substitute)
        print(f"xprop: {os.path.relpath(original, ROOT)} replaced by {substitute}")
    for path in sources + KIT_MODELS + [HARNESS]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    work = os.path.join(args.build, args.name)
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "xprop_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", binary] + KIT_MODELS + sources + [HARNESS]
    _, compile_seconds = run(command, os.path.join(work, "compile.log"), args.timeout)
    text, simulation_seconds = run(["vvp", "-n", binary, f"+seed={args.seed}"], os.path.join(work, "simulation.log"),
                                   args.timeout)
    print(f"xprop: icarus compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s")

    summary = re.search(r"XPROP DONE samples (\d+) failures (\d+) reads (\d+) timeouts (\d+)", text)
    if summary is None:
        raise CheckError(f"the harness did not finish (log {work}/simulation.log)")
    samples, failures, reads, timeouts = (int(value) for value in summary.groups())

    # X or Z by port: how often, when first, and in which phases
    ports = {}
    for line in text.splitlines():
        fields = line.split(None, 4)
        if fields[:2] == ["XPROP", "X"]:
            entry = ports.setdefault(fields[2], [0, float(fields[3]), []])
            entry[0] += 1
            if fields[4] not in entry[2]:
                entry[2].append(fields[4])
        elif line.startswith("XPROP") and not line.startswith("XPROP DONE"):
            print(line)
    for port, (count, first, phases) in sorted(ports.items()):
        print(f"xprop: {port} X or Z at {count} samples, first at {first:.2f} ns, {'; '.join(phases)}")
    assertions = [line for line in text.splitlines() if line.startswith("ERROR")]
    for line in assertions[:10]:
        print(f"assertion: {line}")
    print(f"xprop: {samples} samples, {failures} X or Z, {reads} reads, {timeouts} reads without pready, "
          f"{len(assertions)} assertion errors")
    return samples > 0 and reads > 0 and failures == 0 and timeouts == 0 and not assertions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/demod.json")
    parser.add_argument("--build", default="build/simchecks")
    parser.add_argument("--name", default="xprop")
    parser.add_argument("--replace", action="append", default=[], help="RTL=FILE, a file that stands in for one RTL file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        passed = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        passed = False
    print("XPROP PASS" if passed else "XPROP FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
