#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL file list of one level
# ============================================================================
"""Prints the level's RTL files from its design file (designs/LEVEL.json,
else design.json). Extra files given after the level are added; with any
given, design files that do not exist yet are left out, otherwise a missing
file is an error."""

import json
import os
import sys

level, extra = sys.argv[1], sys.argv[2:]
design = f"designs/{level}.json"
if not os.path.exists(design):
    design = "design.json"
with open(design) as handle:
    files = json.load(handle)["files"]

missing = [name for name in files if not os.path.exists(name)]
if missing and not extra:
    sys.exit(f"rtl_files: {design} names missing files: {' '.join(missing)}")
for name in extra:
    if not os.path.exists(name):
        sys.exit(f"rtl_files: extra file {name} does not exist")
print(" ".join([name for name in files if name not in missing] + [name for name in extra if name not in files]))
