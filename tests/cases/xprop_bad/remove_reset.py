#!/usr/bin/env python3

import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    lines = handle.readlines()

# The register's assignment inside the reset branch of a block, between "if (!rst_n)" and its "else".
in_reset = False
removed = None
for number, line in enumerate(lines):
    if re.match(r"\s*if \(!\w*rst_n\w*\)", line):
        in_reset = True
    elif re.match(r"\s*(end )?else\b", line):
        in_reset = False
    elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
        removed = number
        break
if removed is None:
    sys.exit(f"remove_reset: no reset assignment of {register} in {source}")

with open(target, "w") as handle:
    handle.writelines(lines[:removed] + lines[removed + 1:])
print(f"remove_reset: {target} is {source} without line {removed + 1}: {lines[removed].strip()}")
