#!/usr/bin/env python3
# ============================================================================
# keepout_case.py : tiny chip with critical wires for the fill keep-out test
# ============================================================================
# Usage: keepout_case.py draw FOLDER | keepout_case.py measure FILLED.gds
import sys

import klayout.db as kdb

BOUNDARY = (189, 4)
METAL2, METAL3, METAL4, METAL5, TOPMETAL1, FILLER = 10, 30, 50, 67, 126, 22

# Block wire in block coordinates, and where the block's R90 placement puts it
BLOCK_WIRE = kdb.Box(5000, 19900, 35000, 20100)
PLACEMENT = kdb.Trans(1, False, 90000, 30000)
TOP_WIRE = kdb.Box(40000, 99900, 110000, 100100)
UPPER_WIRE = kdb.Box(40000, 14900, 110000, 15100)
PLAIN_WIRE = kdb.Box(19900, 10000, 20100, 110000)


def draw(folder):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("keepout_case")
    block = layout.create_cell("keepout_block")
    top.shapes(layout.layer(*BOUNDARY)).insert(kdb.Box(0, 0, 120000, 120000))
    block.shapes(layout.layer(*BOUNDARY)).insert(kdb.Box(0, 0, 40000, 40000))
    block.shapes(layout.layer(METAL3, 0)).insert(BLOCK_WIRE)
    top.shapes(layout.layer(METAL4, 0)).insert(TOP_WIRE)
    top.shapes(layout.layer(METAL5, 0)).insert(UPPER_WIRE)
    top.shapes(layout.layer(METAL3, 0)).insert(PLAIN_WIRE)
    top.insert(kdb.CellInstArray(block.cell_index(), PLACEMENT))
    layout.write(f"{folder}/case.gds")

    def wires(name, outline, lines):
        with open(f"{folder}/{name}", "w") as handle:
            handle.write(f"units 1000\noutline {outline}\n" + "".join(line + "\n" for line in lines))

    box = BLOCK_WIRE
    wires("block.txt", "0 0 40000 40000", [f"Metal3 {box.left} {box.bottom} {box.right} {box.top}"])
    wires("top.txt", "0 0 120000 120000", [f"{name} {box.left} {box.bottom} {box.right} {box.top}"
                                           for name, box in (("Metal4", TOP_WIRE), ("Metal5", UPPER_WIRE))])
    wires("unparsed.txt", "0 0 40000 40000", ["Metal3 5000 19900 35000"])
    box = BLOCK_WIRE
    wires("outline.txt", "0 0 40000 41000", [f"Metal3 {box.left} {box.bottom} {box.right} {box.top}"])


def measure(path):
    """Fill area in um2 within 2.4 um of each wire, a line for each wire and layer."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell("keepout_case")
    wires = {"block": BLOCK_WIRE.transformed(PLACEMENT), "top": TOP_WIRE, "upper": UPPER_WIRE, "plain": PLAIN_WIRE}
    for name, wire in wires.items():
        for number in (METAL2, METAL3, METAL4, METAL5, TOPMETAL1):
            index = layout.find_layer(number, FILLER)
            fill = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
            near = (fill & kdb.Region(wire).sized(2400)).area() * layout.dbu ** 2
            print(f"{name} {number} {near:.2f}")


if sys.argv[1] == "draw":
    draw(sys.argv[2])
elif sys.argv[1] == "measure":
    measure(sys.argv[2])
else:
    sys.exit(f"keepout_case: unknown command {sys.argv[1]}")
