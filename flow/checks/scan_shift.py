#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                 "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "scan", "sg13g2_slgcp_1.v")
HARNESS = os.path.join(ROOT, "tb", "scan", "scan_tb.sv")
LEVELS = {"demod_lane": 4, "demod": 20}


class CheckError(Exception):
    pass


# LIBERTY
def liberty_cells(path):
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}();:]|[^\s{}();:"]+', text, re.S)
    cells = {}
    stack = []
    pending = []
    for token in tokens:
        if token.startswith("/*"):
            continue
        if token == "{":
            kind = pending[0] if pending else ""
            argument = ""
            if "(" in pending:
                inner = pending[pending.index("(") + 1:]
                argument = " ".join(item for item in inner if item != ")").strip('"')
            stack.append((kind, argument, {}))
            pending = []
            if kind == "cell":
                cells[argument] = {"pins": {}, "test_pins": {}, "clock_gate": False, "sequential": False}
            continue
        if token == "}":
            kind, argument, attributes = stack.pop()
            pending = []
            groups = [entry[0] for entry in stack]
            if "cell" not in groups:
                continue
            cell = cells[[entry for entry in stack if entry[0] == "cell"][-1][1]]
            if kind == "pin":
                target = cell["test_pins"] if "test_cell" in groups else cell["pins"]
                target[argument] = attributes
                if "clock_gate_out_pin" in attributes:
                    cell["clock_gate"] = True
            elif kind in ("ff", "latch", "statetable") and "test_cell" not in groups:
                cell["sequential"] = True
                if kind == "ff":
                    cell["clock"] = attributes.get("clocked_on", "").replace(" ", "")
            continue
        if token == ";":
            if len(pending) >= 3 and pending[1] == ":" and stack:
                stack[-1][2][pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
            continue
        pending.append(token)
    return cells


class Library:
    def __init__(self, path):
        self.cells = liberty_cells(path)

    def direction(self, cell, pin):
        pins = self.cells.get(cell, {}).get("pins", {})
        return pins.get(pin, {}).get("direction", "")

    def scan_pins(self, cell):
        # The test_cell group names the scan input and output, and the output's polarity.
        found = {}
        for pin, attributes in self.cells.get(cell, {}).get("test_pins", {}).items():
            kind = attributes.get("signal_type", "")
            if kind == "test_scan_in":
                found["in"] = pin
            elif kind in ("test_scan_out", "test_scan_out_inverted"):
                found.setdefault("out", (pin, kind.endswith("inverted")))
        if "in" in found and "out" in found:
            return found["in"], found["out"][0], found["out"][1]
        return None

    def through(self, cell):
        # A buffer or an inverter: one input, one output that is that input or its complement.
        info = self.cells.get(cell)
        if info is None or info["sequential"] or info["clock_gate"]:
            return None
        inputs = [pin for pin, attributes in info["pins"].items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in info["pins"].items() if attributes.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = info["pins"][outputs[0]].get("function", "").replace(" ", "")
        source = inputs[0]
        if function in (source, f"({source})"):
            return source, outputs[0], False
        if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            return source, outputs[0], True
        return None

    def gate_pins(self, cell):
        info = self.cells.get(cell)
        if info is None or not info["clock_gate"]:
            return None
        clock = [pin for pin, attributes in info["pins"].items() if "clock_gate_clock_pin" in attributes]
        output = [pin for pin, attributes in info["pins"].items() if "clock_gate_out_pin" in attributes]
        return clock[0], output[0]


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        bits = ["x"] * width
    else:
        value = int(digits, base)
        bits = ["1" if value >> index & 1 else "0" for index in range(width - 1, -1, -1)]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        position = 0

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            position += 1
            if "'" in token:
                return constant_bits(token)
            name = token
            if position < len(tokens) and tokens[position] == "[":
                msb = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    lsb = int(tokens[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                position += 3
                return [f"{name}[{msb}]"]
            return [("whole", name)]

        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                position += 2
                if tokens[position] == "(":
                    position += 1
                    while tokens[position] != ")":
                        if tokens[position] != ",":
                            module.ports.append(tokens[position])
                        position += 1
                    position += 1
                position += 1
                continue
            if token == "endmodule":
                modules[module.name] = module
                module = None
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if span is not None:
                            module.ranges[name] = span
                    position += 1
                position += 1
                continue
            if token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                module.assigns.append((left, right))
                continue
            if module is not None and re.match(r"[A-Za-z_\\]", token):
                cell = token
                name = tokens[position + 1]
                if name == "#":
                    raise CheckError(f"{path}: parameters on an instance of {cell} are not handled")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = expression()
                    position += 1
                position += 2
                module.instances.append((cell, name.lstrip("\\"), pins))
                continue
            raise CheckError(f"{path}: cannot read the netlist near '{' '.join(tokens[position:position + 8])}'")
    return modules


# The flat design: nets by number, joined through ports and assigns, and the leaf cells with their pins.
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.names = []
        self.cells = []
        self.constants = {}
        self.ports = {}
        local = self.scope(self.top, "", {})
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = self.find(local[bit])

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def constant(self, bit):
        if bit not in self.constants:
            self.constants[bit] = self.new_net(bit)
        return self.constants[bit]

    def scope(self, module, prefix, bound):
        local = dict(bound)

        def net(bit):
            if isinstance(bit, tuple):
                raise CheckError(f"{module.name}: whole-name reference {bit[1]} not expanded")
            if bit.startswith("'"):
                return self.constant(bit)
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        def expand(bits):
            flat = []
            for bit in bits:
                if isinstance(bit, tuple):
                    flat.extend(module.bits(bit[1]))
                else:
                    flat.append(bit)
            return flat

        for port in module.ports:
            for bit in module.bits(port):
                net(bit)
        for left, right in module.assigns:
            left, right = expand(left), expand(right)
            for target, source in zip(left, right[-len(left):]):
                self.join(net(source), net(target))
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            if child is not None:
                inner = {}
                for pin, bits in pins.items():
                    bits = expand(bits)
                    formal = child.bits(pin)
                    if len(bits) != len(formal):
                        raise CheckError(f"{prefix}{name}: pin {pin} has {len(bits)} bits for {len(formal)}")
                    for formal_bit, actual in zip(formal, bits):
                        inner[formal_bit] = net(actual)
                self.scope(child, f"{prefix}{name}/", inner)
                continue
            connections = {}
            for pin, bits in pins.items():
                bits = expand(bits)
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.cells.append((cell, prefix + name, connections))
        return local


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"netlists hold {len(tops)} top modules: {' '.join(tops) or 'none'}")
    return tops[0]


# CHAINS
def trace_chains(design, library):
    loads = {}
    drivers = {}
    scan_flops = {}
    for index, (cell, name, pins) in enumerate(design.cells):
        for pin, net in pins.items():
            net = design.find(net)
            direction = library.direction(cell, pin)
            if direction == "output":
                drivers.setdefault(net, []).append((index, pin))
            elif direction == "input":
                loads.setdefault(net, []).append((index, pin))
        scan = library.scan_pins(cell)
        if scan is not None:
            scan_flops[index] = scan

    port_of = {}
    for bit, net in design.ports.items():
        port_of.setdefault(net, []).append(bit)

    def endpoints(start):
        # The scan inputs and scan_out ports that a net reaches through buffers and inverters.
        found = []
        seen = set()
        queue = [(start, False)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in port_of.get(net, []):
                if re.fullmatch(r"scan_out\[\d+\]", bit):
                    found.append(("port", bit, inverted))
            for index, pin in loads.get(net, []):
                cell = design.cells[index][0]
                if index in scan_flops and scan_flops[index][0] == pin:
                    found.append(("flop", index, inverted))
                    continue
                passing = library.through(cell)
                if passing is not None and passing[0] == pin:
                    output = design.cells[index][2].get(passing[1])
                    if output is not None:
                        queue.append((design.find(output), inverted != passing[2]))
        return found

    def clock_source(index):
        # The top port that clocks a flop, through buffers, inverters and clock gates.
        cell, name, pins = design.cells[index]
        clock = library.cells[cell].get("clock", "")
        inverted = clock.startswith("!")
        clock = clock.lstrip("!").strip("()")
        net = design.find(pins[clock]) if clock in pins else None
        for _ in range(64):
            if net is None:
                return None, inverted
            sources = drivers.get(net, [])
            if not sources:
                ports = port_of.get(net, [])
                return (ports[0] if ports else None), inverted
            if len(sources) != 1:
                return None, inverted
            driver, pin = sources[0]
            driver_cell, _, driver_pins = design.cells[driver]
            passing = library.through(driver_cell)
            gate = library.gate_pins(driver_cell)
            if passing is not None and passing[1] == pin:
                net = design.find(driver_pins[passing[0]])
                inverted = inverted != passing[2]
            elif gate is not None and gate[1] == pin:
                net = design.find(driver_pins[gate[0]])
            else:
                return None, inverted
        return None, inverted

    chains = []
    faults = []
    owner = {}
    inputs = sorted((bit for bit in design.ports if re.fullmatch(r"scan_in\[\d+\]", bit)),
                    key=lambda bit: int(bit[8:-1]))
    for bit in inputs:
        number = int(bit[8:-1])
        chain = {"number": number, "flops": [], "inverted": False, "fault": None, "end": None}
        net = design.ports[bit]
        inverted = False
        while True:
            found = endpoints(net)
            where = design.cells[chain["flops"][-1]][1] if chain["flops"] else bit
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {design.cells[item][1] if kind == 'flop' else item}" for kind, item, _ in found)
                chain["fault"] = f"{where} reaches {len(found)} scan inputs or outputs{': ' + kinds if kinds else ''}"
                break
            kind, item, polarity = found[0]
            inverted = inverted != polarity
            if kind == "port":
                chain["end"] = item
                if item != f"scan_out[{number}]":
                    chain["fault"] = f"chain ends on {item}"
                break
            if item in owner:
                chain["fault"] = f"{design.cells[item][1]} is reached twice (by chain {owner[item]})"
                break
            owner[item] = number
            chain["flops"].append(item)
            output, output_inverted = scan_flops[item][1], scan_flops[item][2]
            inverted = inverted != output_inverted
            pins = design.cells[item][2]
            if output not in pins:
                chain["fault"] = f"{design.cells[item][1]} has no {output} connection"
                break
            net = design.find(pins[output])
        chain["inverted"] = inverted
        chain["length"] = len(chain["flops"])
        if chain["fault"] is None and chain["length"] == 0:
            chain["fault"] = "no scan flop between the ports"
        clocks = set()
        for item in chain["flops"]:
            source, clock_inverted = clock_source(item)
            clocks.add(f"{source}{' inverted' if clock_inverted else ''}" if source else "untraced")
        chain["clocks"] = sorted(clocks)
        if chain["fault"] is None and len(clocks) != 1:
            chain["fault"] = f"clocks {', '.join(sorted(clocks))}"
        elif chain["fault"] is None and chain["clocks"][0] not in ("clk", "pclk"):
            chain["fault"] = f"clock {chain['clocks'][0]}"
        prefixes = {design.cells[item][1].split("/")[0] if "/" in design.cells[item][1] else "" for item in chain["flops"]}
        chain["block"] = prefixes.pop() if len(prefixes) == 1 else ""
        chains.append(chain)
    orphans = [design.cells[index][1] for index in scan_flops if index not in owner]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return chains, faults, len(scan_flops)


# MODELS
def cell_models(build):
    # Functional models from the kit's Liberty, made at build time. The clock gate has no function there and comes
    # from the harness folder.
    path = os.path.join(build, "models", "cells.v")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(LIBERTY):
        command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {path}.tmp"]
        result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            raise CheckError(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
        os.replace(f"{path}.tmp", path)
    return path


# SIMULATION
def run(command, log, timeout, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle if "rror" in line][:10]
        raise CheckError(f"{os.path.basename(command[0])} exit {result.returncode} (log {log})" +
                         ("\n  " + "\n  ".join(tail) if tail else ""))
    return time.time() - start


def simulate(args, level, netlists, chains, work):
    table = os.path.join(work, "chains.hex")
    count = LEVELS[level]
    entries = {chain["number"]: chain for chain in chains}
    with open(table, "w") as handle:
        for number in range(count):
            chain = entries.get(number)
            if chain is None:
                handle.write("00000000\n")
                continue
            word = 1 << 31 | (chain["clocks"][0] == "pclk") << 30 | chain["inverted"] << 29 | chain["length"]
            handle.write(f"{word:08x}\n")

    models = cell_models(args.build)
    defines = ["-DSCAN_TOP"] if level == "demod" else []
    sources = [models, CLOCK_GATE_MODEL] + SRAM_MODELS + netlists + [HARNESS]
    plusargs = [f"+chains={table}", f"+seed={args.seed}"]
    if args.simulator == "verilator":
        objects = os.path.join(work, "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_tb", "-DFUNCTIONAL", "-Mdir", objects, "-o", "scan_tb",
                   "-CFLAGS", "-O1"] + defines + sources
        compile_seconds = run(command, os.path.join(work, "compile.log"), args.timeout)
        simulation = [os.path.join(objects, "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        binary = os.path.join(work, "scan_tb.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", binary] + defines + sources
        compile_seconds = run(command, os.path.join(work, "compile.log"), args.timeout)
        simulation = ["vvp", "-n", binary]
    log = os.path.join(work, "simulation.log")
    simulation_seconds = run(simulation + plusargs, log, args.timeout)

    results = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["RESULT"]:
                number, pattern, checked, wrong, unknown, first = (int(value) for value in fields[1:7])
                results[(number, pattern)] = (checked, wrong, unknown, first)
            elif fields[:1] == ["SCAN"] and fields[1:2] == ["DONE"]:
                finished = True
    if not finished:
        raise CheckError(f"the harness did not finish (log {log})")
    return results, compile_seconds, simulation_seconds


def check(args, netlists):
    started = time.time()
    for path in netlists + [LIBERTY, CLOCK_GATE_MODEL, HARNESS] + SRAM_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    modules = parse_netlists(netlists)
    level = top_module(modules)
    if level not in LEVELS:
        raise CheckError(f"top module {level} is neither demod_lane nor demod")
    library = Library(LIBERTY)
    design = Design(modules, level)
    chains, faults, flops = trace_chains(design, library)
    print(f"scan shift: {level} from {' '.join(netlists)}")
    traced = [chain for chain in chains if chain["fault"] is None]
    print(f"scan shift: {flops} scan flops, {len(chains)} chains, {len(traced)} traced to their scan_out "
          f"in {time.time() - started:.1f} s")
    if len(chains) != LEVELS[level]:
        faults.append(f"{len(chains)} scan_in ports, {LEVELS[level]} expected")

    work = os.path.join(args.build, args.name or level)
    os.makedirs(work, exist_ok=True)
    results = {}
    if traced:
        try:
            results, compile_seconds, simulation_seconds = simulate(args, level, netlists, traced, work)
            print(f"scan shift: {args.simulator} compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s")
        except CheckError as error:
            faults.append(str(error))

    failed = bool(faults)
    print(f"{'chain':<7}{'ports':<26}{'block':<10}{'clock':<7}{'length':>7}  {'pattern 1':<26}{'pattern 2':<26}result")
    for chain in chains:
        ports = f"scan_in[{chain['number']}]>{chain['end'] or '?'}"
        clock = chain["clocks"][0] if len(chain["clocks"]) == 1 else "mixed"
        columns = []
        verdict = "PASS"
        if chain["fault"] is not None:
            verdict = f"FAIL trace: {chain['fault']}"
        elif not results:
            verdict = "FAIL not simulated"
        else:
            for pattern in (1, 2):
                entry = results.get((chain["number"], pattern))
                if entry is None:
                    columns.append("no result")
                    verdict = "FAIL"
                    continue
                checked, wrong, unknown, first = entry
                columns.append(f"{checked} bits {wrong} bad {unknown} X")
                if checked == 0 or wrong or unknown:
                    verdict = f"FAIL first bad bit at shift {first}" if first >= 0 else "FAIL"
        failed = failed or verdict != "PASS"
        columns += [""] * (2 - len(columns))
        print(f"{chain['number']:<7}{ports:<26}{chain['block'] or '-':<10}{clock:<7}{chain['length']:>7}  "
              f"{columns[0]:<24}  {columns[1]:<24}  {verdict}")
    for fault in faults:
        print(f"FAIL {fault}")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="gate netlists of one design, the top's first")
    parser.add_argument("--build", default="build/simchecks")
    parser.add_argument("--name", help="work folder under the build folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        passed = check(args, args.netlists)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"FAIL {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
