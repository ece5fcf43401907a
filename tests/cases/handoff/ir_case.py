#!/usr/bin/env python3
# ============================================================================
# ir_case.py : small voltage files, one good set and one cut line
# ============================================================================

import sys
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def rows(rail):
    supply, sign = (1.2, -1) if rail == "VDD" else (0.0, 1)
    lines = []
    for index in range(40):
        drop = 0.0001 * (1 + index * 7 % 13)
        lines.append(f"u_cell_{index},{rail},Metal1,{10.0 * (index % 8):.4f},{5.0 * (index // 8):.4f},"
                     f"{supply + sign * drop:.6f}\n")
    return lines


def main():
    out = Path(sys.argv[1])
    for case in ("good", "bad"):
        (out / case).mkdir(parents=True, exist_ok=True)
        for rail in ("VDD", "VSS"):
            lines = rows(rail)
            if case == "bad":
                lines[5] = f"u_cell_5,{rail},Metal1,50.0000\n"
            (out / case / f"{rail}.voltage.csv").write_text(HEADER + "".join(lines))


if __name__ == "__main__":
    main()
