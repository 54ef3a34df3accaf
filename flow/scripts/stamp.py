#!/usr/bin/env python3

import hashlib
import sys

target = sys.argv[1]
lines = []
for item in sys.argv[2:]:
    if item.startswith("value:"):
        lines.append(f"{hashlib.sha256(item.encode()).hexdigest()}  {item}")
        continue
    try:
        with open(item, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        sys.exit(f"stamp: {target}: {error}")
    lines.append(f"{digest}  {item}")
text = "\n".join(lines) + "\n"

try:
    with open(target) as handle:
        if handle.read() == text:
            sys.exit(0)
except OSError:
    pass
with open(target, "w") as handle:
    handle.write(text)
