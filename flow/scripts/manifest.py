#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with the stage and corner that made it and the commit built."""

import hashlib
import os
import subprocess
import sys

if len(sys.argv) != 2:
    sys.exit("usage: manifest.py HANDOFF_DIR")
folder = sys.argv[1]

# FILES
# Path, stage, corner. Every file is listed here, and the folder may hold no other.
files = []
for level in ["demod_lane", "demod"]:
    files += [
        (f"{level}/{level}.odb", "final", "-"),
        (f"{level}/{level}.gds", "gds", "-"),
        (f"{level}/{level}.v", "final", "-"),
        (f"{level}/{level}.spef", "final extraction", "nominal"),
        (f"{level}/{level}.slow.spef", "rc spread", "slow"),
        (f"{level}/{level}.fast.spef", "rc spread", "fast"),
        (f"{level}/{level}.lef", "views", "-"),
        (f"{level}/{level}_slow.lib", "views", "slow"),
        (f"{level}/{level}_typ.lib", "views", "typ"),
        (f"{level}/{level}_fast.lib", "views", "fast"),
        (f"{level}/{level}.func.sdc", "constraints, mission mode", "-"),
        (f"{level}/{level}.shift.sdc", "constraints, scan shift", "-"),
    ]
files += [
    ("kit/cells.txt", "kit set-up", "-"),
    ("kit/rc_table.tcl", "rc fit, both levels", "nominal"),
    ("kit/rc_table_demod.tcl", "rc fit, top alone, layers and vias", "nominal"),
    ("kit/rc_fit.rst", "rc fit record", "nominal"),
    ("kit/margins.tcl", "stage targets", "slow"),
    ("kit/stage_margins.tcl", "stage margins", "slow"),
]

missing = [path for path, _, _ in files if not os.path.isfile(os.path.join(folder, path))]
if missing:
    sys.exit(f"manifest: missing from {folder}: {' '.join(missing)}")
listed = {path for path, _, _ in files} | {"manifest.txt"}
present = {os.path.relpath(os.path.join(root, name), folder) for root, _, names in os.walk(folder) for name in names}
unlisted = sorted(present - listed)
if unlisted:
    sys.exit(f"manifest: not listed but in {folder}: {' '.join(unlisted)}")

# COMMIT
# A tree with changes, untracked files included, is marked dirty, since make builds from the files as they stand.
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
if changes:
    commit += "-dirty"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


with open(os.path.join(folder, "manifest.txt"), "w") as handle:
    handle.write("# Written by flow/scripts/manifest.py.\n")
    handle.write("file\tstage\tcorner\tcommit\tbytes\tsha256\n")
    for path, stage, corner in files:
        full = os.path.join(folder, path)
        handle.write(f"{path}\t{stage}\t{corner}\t{commit}\t{os.path.getsize(full)}\t{digest(full)}\n")
print(f"manifest: {len(files)} files at {commit}")
