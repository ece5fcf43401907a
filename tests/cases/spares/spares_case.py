#!/usr/bin/env python3
# ============================================================================
# spares_case.py : facts of a small level with three spare groups
# ============================================================================
"""Writes the facts of a 600 x 300 um level: logic cells in ten rows from
y = 131 um, and three spare groups centred at x = 100, 300 and 500 um,
y = 150 um, each held by one tie-low cell but for the flip-flop's clock,
so that every cell lies within 125 um of a group. The number of logic cells is the second argument."""

import sys
from pathlib import Path

CELLS = {
    "inv": ("sg13g2_inv_1", 1440, ["A"], ["Y"]),
    "nand2": ("sg13g2_nand2_1", 1920, ["A", "B"], ["Y"]),
    "nor2": ("sg13g2_nor2_1", 1920, ["A", "B"], ["Y"]),
    "and2": ("sg13g2_and2_1", 2400, ["A", "B"], ["X"]),
    "or2": ("sg13g2_or2_1", 2400, ["A", "B"], ["X"]),
    "xor2": ("sg13g2_xor2_1", 3840, ["A", "B"], ["X"]),
    "mux2": ("sg13g2_mux2_1", 4800, ["A0", "A1", "S"], ["X"]),
    "buf": ("sg13g2_buf_1", 1920, ["A"], ["X"]),
    "dff": ("sg13g2_dfrbpq_1", 12960, ["D", "CLK", "RESET_B"], ["Q"]),
}
ROW = 3780
GROUPS = (100000, 300000, 500000)


def main():
    out = Path(sys.argv[1])
    logic = int(sys.argv[2])
    insts, pins = [], []
    masters = {"sg13g2_nand2_1": logic, "sg13g2_tielo": len(GROUPS), "sg13g2_fill_2": 40}

    # logic in ten rows across the band
    per_row = -(-logic // 10)
    for index in range(logic):
        row, column = divmod(index, per_row)
        x = column * 600000 // per_row
        y = 131040 + row * ROW
        insts.append(f"inst u_logic_{index} sg13g2_nand2_1 {x} {y} {x + 1920} {y + ROW} R0 PLACED")

    # one row of nine spares a group, centred on the group's point
    for group, middle in enumerate(GROUPS):
        tie = f"spare_tie_{group}"
        net = f"spare_tie_net_{group}"
        width = sum(cell[1] for cell in CELLS.values())
        x = middle - width // 2
        y = 150000 - ROW // 2
        inputs = sum(len(cell[2]) for cell in CELLS.values()) - 1
        insts.append(f"inst {tie} sg13g2_tielo {x - 1920} {y} {x} {y + ROW} R0 PLACED")
        pins.append(f"pin {tie} L_LO OUTPUT {net} {inputs} -")
        for kind, (master, size, ins, outs) in CELLS.items():
            name = f"spare_g{group:03d}_{kind}"
            masters[master] = masters.get(master, 0) + 1
            insts.append(f"inst {name} {master} {x} {y} {x + size} {y + ROW} R0 PLACED")
            pins += [f"pin {name} {pin} INPUT {net} {inputs} sg13g2_tielo" for pin in ins if pin != "CLK"]
            pins += [f"pin {name} CLK INPUT clknet_0_clk 120 sg13g2_buf_8" for pin in ins if pin == "CLK"]
            pins += [f"pin {name} {pin} OUTPUT - 0 -" for pin in outs]
            x += size

    lines = ["design rfbe_deflate", "dbu 1000"]
    lines += [f"master {name} {'CORE_SPACER' if 'fill' in name else 'CORE'} {count}" for name, count in masters.items()]
    lines += insts + pins + ["end"]
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
