#!/usr/bin/env python3
# ============================================================================
# antenna_case.py : one gate on a Metal1 wire, for the antenna test
# ============================================================================
import sys

import klayout.db as kdb

output, length = sys.argv[1], float(sys.argv[2])
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")


def draw(layer, left, bottom, right, top):
    cell.shapes(layout.layer(layer, 0)).insert(kdb.DBox(left, bottom, right, top))


# Gate of 0.2 um2, its poly contacted outside the Activ
draw(1, 0.0, 0.0, 1.0, 1.0)
draw(5, 0.4, -0.5, 0.6, 2.0)
draw(6, 0.42, 1.6, 0.58, 1.76)
draw(8, 0.3, 1.5, 0.7, 1.86)

# Metal1 wire of 0.2 um by length
draw(8, 0.6, 1.58, 0.6 + length, 1.78)
layout.write(output)
