#!/usr/bin/env python3
# ============================================================================
# blackbox_params.py : drop parameter overrides on hardened-block instances
# ============================================================================
"""Usage: blackbox_params.py NETLIST MODULE. Yosys-slang hands a blackbox's
local parameters on as overrides, which the hardened block's views do not
have. This removes them from every instance of the module, in place."""

import re
import sys


def main():
    path, module = sys.argv[1:3]
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(rf"(\n\s*{re.escape(module)})\s*#\(.*?\)\s*(\s\S+\s*\()", re.S)
    text, count = pattern.subn(r"\1\2", text)
    if not re.search(rf"\n\s*{re.escape(module)}\s+\S+\s*\(", text):
        sys.exit(f"blackbox_params: no instance of {module} in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"blackbox_params: {count} instance(s) of {module} without overrides")


if __name__ == "__main__":
    main()
