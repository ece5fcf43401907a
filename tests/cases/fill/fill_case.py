#!/usr/bin/env python3
# ============================================================================
# fill_case.py : routed metal block for the metal fill test
# ============================================================================
# Usage: fill_case.py OUTPUT.gds routed|bad
# routed draws wires only, for fill.py to fill. bad adds filler pieces that
# break MFil.a1, MFil.a2, MFil.b, MFil.c and MFil.d, one each, on Metal2.
import random
import sys

import klayout.db as kdb

output, mode = sys.argv[1], sys.argv[2]
if mode not in ("routed", "bad"):
    sys.exit(f"fill_case: unknown mode {mode}")
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")
generator = random.Random(7)
SIZE = 150.0
CLEAR = [kdb.DBox(110.0, 50.0, 146.0, 80.0), kdb.DBox(110.0, 84.0, 146.0, 110.0)]


def draw(cell, layer, left, bottom, right, top_edge, datatype=0):
    cell.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(left, bottom, right, top_edge))


# ---------------------------------------------------------------- wires
# Tracks on the routing pitch, left free in runs of 1 to 24, and wires broken
# into segments, so that the free area has every width from a slot to wide
def route(layer, pitch, width, vertical):
    position = 2.0
    while True:
        position += generator.choice([0] * 12 + [1, 2, 3, 4, 5, 6, 8, 12, 24]) * pitch
        if position > SIZE - 2.0:
            break
        along = 2.0
        while along < SIZE - 4.0:
            length = generator.uniform(1.0, 40.0)
            end = min(along + length, SIZE - 2.0)
            if vertical:
                wire = kdb.DBox(position - width / 2, along, position + width / 2, end)
            else:
                wire = kdb.DBox(along, position - width / 2, end, position + width / 2)
            if not any(wire.overlaps(area) for area in CLEAR):
                draw(top, layer, wire.left, wire.bottom, wire.right, wire.top)
            along = end + generator.choice([0.6, 1.5, 3.0, 8.0])
        position += pitch


route(8, 3.78, 0.44, False)
route(10, 0.48, 0.2, True)
route(30, 0.48, 0.2, False)
route(50, 0.48, 0.2, True)
route(67, 0.48, 0.2, False)

# ---------------------------------------------------------------- keep-outs
# In the clear area a lone wire with its pin and a TRANS mark, elsewhere a
# bond pad opening and a macro taller than 20 um
draw(top, 10, 112.0, 60.0, 112.2, 70.0)
draw(top, 10, 112.0, 60.0, 112.2, 61.0, 2)
draw(top, 26, 130.0, 60.0, 135.0, 65.0)
draw(top, 41, 120.0, 120.0, 135.0, 135.0)
macro = layout.create_cell("case_macro")
draw(macro, 10, 0.0, 0.0, 30.0, 30.0)
top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(kdb.DVector(15.0, 100.0).to_itype(layout.dbu))))

# ---------------------------------------------------------------- jogs
# Wire ends offset so that their keep-outs pass each other 0.1 to 0.3 um
# apart on the diagonal. The free area there narrows below the filler width
# and space at one corner only, which fill.py must drop.
for row, bottom in enumerate([85.0, 97.0]):
    for index, gap in enumerate([0.1, 0.16, 0.2, 0.3]):
        left = 113.0 + 8.0 * index + 2.7 * row
        draw(top, 10, left, bottom, left + 0.2, bottom + 5.0)
        draw(top, 10, left + 1.04 + gap, bottom + 5.84 + gap, left + 1.24 + gap, bottom + 11.0)

# ---------------------------------------------------------------- broken fill
if mode == "bad":
    draw(top, 10, 112.0, 52.0, 112.8, 55.0, 22)
    draw(top, 10, 115.0, 52.0, 117.0, 54.0, 22)
    draw(top, 10, 117.3, 52.0, 119.3, 54.0, 22)
    draw(top, 10, 122.0, 52.0, 128.0, 54.0, 22)
    draw(top, 10, 112.5, 62.0, 114.5, 64.0, 22)
    draw(top, 10, 135.5, 61.0, 137.5, 63.0, 22)

layout.write(output)
