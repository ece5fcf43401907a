#!/usr/bin/env python3
# ============================================================================
# bit_ports.py : bit-level port connections of a hardened block
# ============================================================================
"""The partition's LEF and timing views have one pin a bit (scan_out[0]),
while Yosys connects its instance by bus. This rewrites the instances of
the named module in place, one escaped port a bit. Yosys-slang also hands a
blackbox's local parameters on as overrides; the hardened block has none, so
they are dropped."""

import re
import sys


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item.strip() for item in expression.strip("{} ").split(",")]
    else:
        items = [expression]
    result = []
    for item in items:
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ]+)", item)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            value = value.zfill(width)[-width:]
            result += [f"1'b{bit}" for bit in value]
        else:
            result.append(item)
    return result


def main():
    path, module = sys.argv[1:3]
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(rf"(\n\s*{re.escape(module)})\s*(?:#\(.*?\)\s*)?(\s\S+\s*\()(.*?)(\n\s*\);)", re.S)

    def rewrite(match):
        lines = []
        for connection in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", match.group(3), re.S):
            port, expression = connection.group(1), connection.group(2)
            members = bits(expression)
            if expression.strip().startswith("{") or len(members) > 1:
                for index, member in enumerate(members):
                    lines.append(f"    .\\{port}[{len(members) - 1 - index}] ({member} )")
            else:
                lines.append(f"    .{port}({expression})")
        return match.group(1) + match.group(2) + "\n" + ",\n".join(lines) + match.group(4)

    text, count = pattern.subn(rewrite, text)
    if count == 0:
        sys.exit(f"bit_ports: no instance of {module} in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bit_ports: {count} instance(s) of {module} rewritten")


if __name__ == "__main__":
    main()
