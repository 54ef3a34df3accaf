#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(ROOT, "flow", "checks", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=("enable", "input"), required=True,
                    help="tie one flop's scan enable low, or its scan input")
parser.add_argument("--chain", type=int, default=1)
args = parser.parse_args()

modules = scan_shift.parse_netlists([args.netlist])
top = scan_shift.top_module(modules)
library = scan_shift.Library(scan_shift.LIBERTY)
design = scan_shift.Design(modules, top)
chains, faults, _ = scan_shift.trace_chains(design, library)
chain = next((item for item in chains if item["number"] == args.chain), None)
if chain is None or chain["fault"] or faults:
    sys.exit(f"break_chain: chain {args.chain} of {args.netlist} does not trace cleanly")

# A flop near the middle of the chain whose data input differs from its scan input, so that capturing data in place
# of the shift changes what it holds.
middle = len(chain["flops"]) // 2
for index in chain["flops"][middle:] + chain["flops"][:middle]:
    cell, name, pins = design.cells[index]
    scan_in = library.scan_pins(cell)[0]
    enable = next(pin for pin, attributes in library.cells[cell]["test_pins"].items()
                  if attributes.get("signal_type") == "test_scan_enable")
    others = [pin for pin in pins if library.direction(cell, pin) == "input" and pin not in (scan_in, enable)]
    if "/" not in name and all(design.find(pins[pin]) != design.find(pins[scan_in]) for pin in others):
        break
else:
    sys.exit(f"break_chain: no flop of chain {args.chain} to break")
pin = enable if args.fault == "enable" else scan_in

with open(args.netlist) as handle:
    text = handle.read()
escaped = re.escape(name)
match = re.search(rf"^\s*{re.escape(cell)}\s+\\?{escaped}\s*\(.*?\);", text, re.M | re.S)
if match is None:
    sys.exit(f"break_chain: instance {name} not found in {args.netlist}")
statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", match.group(0))
if count != 1:
    sys.exit(f"break_chain: {name} has {count} {pin} connections")
with open(args.output, "w") as handle:
    handle.write(text[:match.start()] + statement + text[match.end():])
print(f"break_chain: {args.output}: chain {args.chain}, flop {chain['flops'].index(index) + 1} of "
      f"{len(chain['flops'])} ({name}), {pin} tied low")
