#!/usr/bin/env python3
"""Lock-step runs of the gated lane beside the lane of release 1.0: the held benches and a random bench."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RELEASE = "513a607"
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(SRAM, name) for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique", "-O1"]
LANE_BENCH_RUNS = ["+test=busy_port", "+test=abort"]
LOCKSTEP = re.compile(r"^LOCKSTEP (\S+?)\.u_gating_lockstep\S* cycles (\d+) compared (\d+) excused (\d+) mismatches (\d+)")


class CheckError(Exception):
    pass


def reference_copies(work):
    """Release 1.0's lane files with every module renamed, written into the build folder."""
    folder = os.path.join(work, "reference")
    os.makedirs(folder, exist_ok=True)
    listing = subprocess.run(["git", "-C", ROOT, "ls-tree", "--name-only", f"{RELEASE}:rtl/lane"],
                             capture_output=True, text=True, check=True).stdout.split()
    texts = {name: subprocess.run(["git", "-C", ROOT, "show", f"{RELEASE}:rtl/lane/{name}"], capture_output=True,
                                  text=True, check=True).stdout for name in listing if name.endswith(".v")}
    modules = sorted({m for text in texts.values() for m in re.findall(r"^module (\w+)", text, re.M)})
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    paths = []
    for name, text in texts.items():
        path = os.path.join(folder, "gating_reference_" + name)
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: "gating_reference_" + match.group(1), text))
        paths.append(path)
    if "gating_reference_demod_lane" not in {"gating_reference_" + m for m in modules}:
        raise CheckError("release 1.0 has no demod_lane")
    return sorted(paths)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    text = open(log).read()
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exit {result.returncode} (log {log})\n" +
                         "\n".join(text.splitlines()[-8:]))
    return text


def build(work, name, top, sources, jobs):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = VERILATOR + ["-j", str(jobs), "--Mdir", os.path.join(folder, "obj"), "--top-module", top, "-o", "bench"]
    run(command + sources, os.path.join(folder, "build.log"), 3600)
    return os.path.join(folder, "obj", "bench")


def judge(log, text, lanes, finished):
    """Lines of the run's verdict; raises when a lane parted from release 1.0 or was not compared."""
    results = [LOCKSTEP.match(line) for line in text.splitlines()]
    results = [match for match in results if match]
    lines = []
    problems = []
    if not re.search(finished, text, re.M):
        problems.append(f"the bench did not finish ({finished!r} missing)")
    if len(results) != lanes:
        problems.append(f"{len(results)} lanes compared, expected {lanes}")
    for match in results:
        instance, cycles, compared, excused, mismatches = match.group(1), *(int(x) for x in match.group(2, 3, 4, 5))
        lines.append(f"  {instance}: {compared} cycles compared, {excused} excused (scan mode until reset), "
                     f"{mismatches} mismatching")
        if mismatches:
            problems.append(f"{instance} differs from release 1.0 in {mismatches} cycles")
        if compared == 0:
            problems.append(f"{instance} was never compared")
    for line in text.splitlines():
        if line.startswith("LOCKSTEP MISMATCH"):
            lines.append("  " + line)
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", default="lockstep")
    parser.add_argument("--replace", action="append", default=[], help="RTL=FILE, a lane file replaced by a copy")
    parser.add_argument("--benches", default="top,lane,random")
    parser.add_argument("--random-cycles", type=int, default=3000000)
    parser.add_argument("--seeds", default="1,2")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = os.path.join(args.build, args.name)
    os.makedirs(work, exist_ok=True)
    top_design = json.load(open(os.path.join(ROOT, "designs", "demod.json")))
    lane_design = json.load(open(os.path.join(ROOT, "designs", "demod_lane.json")))
    files = [os.path.join(ROOT, path) for path in top_design["files"]]
    for replacement in args.replace:
        original, _, copy = replacement.partition("=")
        original = os.path.join(ROOT, original)
        if original not in files:
            raise CheckError(f"{original} is not an RTL file of the top")
        files[files.index(original)] = os.path.abspath(copy)
        print(f"lockstep: {os.path.relpath(original, ROOT)} replaced by {copy}")
    lane_files = [path for path in files if "/rtl/top/" not in path]
    common = SRAM_MODELS + [os.path.join(ROOT, "tb", "gating", "kit_cells.sv")] + reference_copies(work) + \
        [os.path.join(ROOT, "tb", "gating", "gating_lockstep.sv")]

    benches = args.benches.split(",")
    runs = []
    if "top" in benches:
        binary = build(work, "top", top_design["bench"]["top"], common + files +
                       [os.path.join(ROOT, path) for path in top_design["bench"]["files"]], args.jobs)
        runs += [(f"top {plusargs}", [binary] + plusargs.split(), 4, r"^BENCH PASS$")
                 for plusargs in top_design["bench"]["plusargs"]]
    if "lane" in benches:
        extra = "tb/demod_lane_tb.sv"
        binary = build(work, "lane", "demod_lane_tb", common + lane_files + [os.path.join(ROOT, extra)], args.jobs)
        runs += [(f"lane {plusargs}", [binary, plusargs], 1, r"^BENCH PASS$") for plusargs in LANE_BENCH_RUNS]
    if "random" in benches:
        binary = build(work, "random", "gating_random_tb", common + lane_files +
                       [os.path.join(ROOT, "tb", "gating", "gating_random_tb.sv")], args.jobs)
        runs += [(f"random seed {seed}", [binary, f"+seed={seed}", f"+cycles={args.random_cycles}"], 1,
                  r"^RANDOM cycles") for seed in args.seeds.split(",")]

    def one(entry):
        name, command, lanes, finished = entry
        log = os.path.join(work, re.sub(r"[^A-Za-z0-9=_.-]+", "_", name) + ".log")
        try:
            text = run(command, log, 1800)
        except CheckError as error:
            return name, [], [str(error)]
        lines, problems = judge(log, text, lanes, finished)
        summary = [line for line in text.splitlines() if line.startswith("RANDOM")]
        return name, ["  " + line for line in summary] + lines, problems

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, lines, problems in pool.map(one, runs):
            print(f"{name}: {'FAIL' if problems else 'PASS'}")
            for line in lines:
                print(line)
            for problem in problems:
                print(f"  {problem}")
            failed += bool(problems)
    print(f"lockstep: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lockstep: {error}")
        sys.exit(1)
