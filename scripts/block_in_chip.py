#!/usr/bin/env python3
# ============================================================================
# block_in_chip.py : hardened block in the chip GDS, shape for shape
# ============================================================================
# Usage: block_in_chip.py CHIP_GDS BLOCK_GDS BLOCK_CELL REPORT
import sys

import klayout.db as kdb


def fail(message):
    print(f"block_in_chip: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: block_in_chip.py CHIP_GDS BLOCK_GDS BLOCK_CELL REPORT")
    chip_path, block_path, cell_name, report_path = sys.argv[1:]

    # ---------------------------------------------------------------- read
    layouts = {}
    for role, path in (("chip", chip_path), ("block", block_path)):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        layouts[role] = layout
    chip, block = layouts["chip"], layouts["block"]
    if not chip.has_cell(cell_name):
        fail(f"no cell {cell_name} in {chip_path}")
    if not block.has_cell(cell_name):
        fail(f"no cell {cell_name} in {block_path}")
    chip_cell, block_cell = chip.cell(cell_name), block.cell(cell_name)
    if abs(chip.dbu - block.dbu) > 1e-12:
        fail(f"database units differ: {chip.dbu} and {block.dbu}")

    # ---------------------------------------------------------------- compare
    # Each layer of the block, flattened, against the same layer of the cell
    # that the chip places
    layers = {}
    for layout in (chip, block):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    lines = [f"{cell_name} in {chip_path} against {block_path}", "",
             f"{'layer':>9}  {'chip shapes':>12}  {'block shapes':>12}  {'xor area um2':>13}"]
    differing = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, cell in ((chip, chip_cell), (block, block_cell)):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        if regions[0].is_empty() and regions[1].is_empty():
            continue
        xor = regions[0] ^ regions[1]
        area = xor.area() * chip.dbu * chip.dbu
        lines.append(f"{layer:>5}/{datatype:<3}  {regions[0].count():>12}  {regions[1].count():>12}  {area:>13.4f}")
        if not xor.is_empty():
            differing.append(f"{layer}/{datatype}")
    if len(lines) == 3:
        fail(f"{cell_name} holds no shapes")

    verdict = "PASS" if not differing else f"FAIL layers {', '.join(differing)} differ"
    lines += ["", f"block_in_chip: {verdict}"]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not differing else 1)


if __name__ == "__main__":
    main()
