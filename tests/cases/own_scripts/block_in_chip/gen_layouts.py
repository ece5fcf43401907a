#!/usr/bin/env python3
# ============================================================================
# gen_layouts.py : block and chip layouts for block_in_chip
# ============================================================================
# Usage: gen_layouts.py FOLDER
# Writes block.gds, chip_good.gds (the block placed unchanged) and
# chip_moved.gds (one Metal2 wire of the block shifted by 0.1 um).
import sys

import klayout.db as kdb


def block_cells(layout, shift=0):
    via = layout.create_cell("via_stack")
    via.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 300, 300))
    via.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 300, 300))
    block = layout.create_cell("blk")
    block.shapes(layout.layer(10, 0)).insert(kdb.Path([kdb.Point(0, 150 + shift), kdb.Point(20000, 150 + shift)], 200))
    block.shapes(layout.layer(30, 0)).insert(kdb.Box(1000, 1000, 1200, 9000))
    block.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(kdb.Point(0, 0))))
    return block


def write_chip(path, shift):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    block = block_cells(layout, shift)
    top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(kdb.Point(50000, 40000))))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 40000, 400))
    layout.write(path)


folder = sys.argv[1]
layout = kdb.Layout()
layout.dbu = 0.001
block_cells(layout)
layout.write(f"{folder}/block.gds")
write_chip(f"{folder}/chip_good.gds", 0)
write_chip(f"{folder}/chip_moved.gds", 100)
