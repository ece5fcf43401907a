#!/usr/bin/env python3
# ============================================================================
# fill.py : Activ, GatPoly and metal fill of the chip in tiles
# ============================================================================
# Fill is placed on a fixed grid, one tile at a time. Unlike the kit's fill
# macros it keeps off macros, bond pads and I/O cells, and Activ and GatPoly
# fill also keeps off every cell's outline.
import argparse
import multiprocessing
import sys
import time

import klayout.db as kdb

# ---------------------------------------------------------------- layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0)
TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK = (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)
EDGESEAL, DFPAD = (39, 0), (41, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER, NOFILL, PIN = 22, 23, 2

# ---------------------------------------------------------------- fill patterns
# name          pitch   shapes (layer, box in um within one pitch)      keep-outs (layer, um)
# Activ squares of 4.6 um carry two GatPoly strips, each 0.18 um past the
# square on both ends as GFil.j asks, so that one pattern serves both
# global densities. Strips of 1.8 um, 0.85 um apart, lift GatPoly past the
# 15% of GFil.g on this die.
PATTERNS = {
    "feol": (5.8, [((1, FILLER), (0.6, 0.6, 5.2, 5.2)),
                   ((5, FILLER), (0.42, 0.7, 5.38, 2.5)),
                   ((5, FILLER), (0.42, 3.35, 5.38, 5.15))],
             [(ACTIV, 1.0), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1),
              (NWELL, 1.1), (NBULAY, 1.1), (TRANS, 1.1), (PWELL_BLOCK, 1.5), ((1, NOFILL), 0), ((5, NOFILL), 0)]),
}
for metal, number in METALS.items():
    if metal.startswith("Top"):
        PATTERNS[metal] = (13.0, [((number, FILLER), (1.5, 1.5, 11.5, 11.5))],
                           [((number, 0), 3.0), ((number, PIN), 3.0), (TRANS, 4.9), ((number, NOFILL), 0)])
    else:
        PATTERNS[metal] = (6.0, [((number, FILLER), (0.5, 0.5, 5.5, 5.5))],
                           [((number, 0), 0.6), ((number, PIN), 0.6), (TRANS, 1.0), ((number, NOFILL), 0)])

TILE_UM     = 240.0
SEAL_GAP_UM = 5.0
PAD_GAP_UM  = 10.0
MACRO_GAP_UM = 1.0
MACRO_MIN_HEIGHT_UM = 20.0
DENSITY_LAYERS = [("Activ", [ACTIV, (1, FILLER)]), ("GatPoly", [GATPOLY, (5, FILLER)])] + \
                 [(metal, [(number, 0), (number, FILLER)]) for metal, number in METALS.items()]


class Die:
    """What every tile needs: the layout, the fill area and the outlines."""

    def __init__(self, layout, top, die, blocks):
        self.layout, self.top, self.blocks = layout, top, set(blocks)
        self.dbu = layout.dbu
        self.die = die.to_itype(self.dbu) if isinstance(die, kdb.DBox) else die
        seal = self.layer(EDGESEAL)
        if seal is not None and not top.bbox(seal).empty():
            rings = kdb.Region(top.begin_shapes_rec(seal)).merged()
            self.area = rings.holes().merged().sized(-self.um(SEAL_GAP_UM))
        else:
            self.area = kdb.Region(self.die)
        if self.area.is_empty():
            raise SystemExit("fill: no area inside the seal ring")

        # Macros, pads and I/O cells are kept out by their outlines, so their
        # inner shapes are left out of the keep-out queries.
        self.hidden = set()
        for holder in [top] + [layout.cell(name) for name in self.blocks if layout.has_cell(name)]:
            for index in holder.each_child_cell():
                cell = layout.cell(index)
                if cell.name not in self.blocks and not cell.name.startswith(("fill_", "sealring")) and self.is_macro(cell):
                    self.hidden.add(index)

    def um(self, value):
        return round(value / self.dbu)

    def layer(self, spec):
        return self.layout.find_layer(*spec)

    def shapes(self, spec, box, inside_macros=True):
        index = self.layer(spec)
        region = kdb.Region()
        if index is not None:
            found = self.top.begin_shapes_rec_overlapping(index, box)
            if not inside_macros:
                found.unselect_cells(list(self.hidden))
            region.insert(found)
        return region

    def is_macro(self, cell):
        """Macros, pads and I/O cells, by the height of the cell as drawn, so
        that an I/O filler turned on a side row still counts."""
        return cell.bbox().height() > self.um(MACRO_MIN_HEIGHT_UM)

    def placed(self, box):
        """Outlines in box: (every cell, macros and pads), blocks opened one level."""
        cells, macros = kdb.Region(), kdb.Region()
        for instance in self.top.each_overlapping_inst(box):
            name = instance.cell.name
            if name.startswith(("VIA_", "fill_", "sealring")):
                continue
            if name in self.blocks:
                for trans in instance.cell_inst.each_cplx_trans():
                    local = box.transformed(trans.inverted())
                    for child in instance.cell.each_overlapping_inst(local):
                        if not child.cell.name.startswith("VIA_"):
                            self.add(cells, macros, child.bbox().transformed(trans), child.cell)
                continue
            self.add(cells, macros, instance.bbox(), instance.cell)
        return cells, macros

    def add(self, cells, macros, outline, cell):
        cells.insert(outline)
        if self.is_macro(cell):
            macros.insert(outline)


# ---------------------------------------------------------------- tiles
DIE = None


def tile_work(job):
    """Fill origins of one pattern in one tile."""
    name, box = job
    pitch, pattern, keepouts = PATTERNS[name]
    die = DIE
    step = die.um(pitch)
    margin = max(distance for _, distance in keepouts)
    reach = die.um(margin + pitch + PAD_GAP_UM)
    around = box.enlarged(reach, reach)

    cells, macros = die.placed(around)
    free = (die.area & kdb.Region(box)) - macros.sized(die.um(max(margin, MACRO_GAP_UM)))
    if name == "feol":
        free -= cells
    if free.is_empty():
        return name, []

    window = free.bbox().enlarged(reach, reach)
    blocked = die.shapes(DFPAD, window).sized(die.um(PAD_GAP_UM))
    for spec, distance in keepouts:
        shapes = die.shapes(spec, window, inside_macros=False)
        if not shapes.is_empty():
            blocked += shapes.sized(die.um(distance)) if distance else shapes
    free -= blocked

    # Footprints on the die's grid, kept where they lie wholly in free
    origins = []
    if not free.is_empty():
        x0 = die.die.left + ((box.left - die.die.left) // step) * step
        y0 = die.die.bottom + ((box.bottom - die.die.bottom) // step) * step
        # Abutting footprints must stay apart, or inside() judges their union
        candidates = kdb.Region()
        candidates.merged_semantics = False
        for x in range(x0, box.right, step):
            for y in range(y0, box.top, step):
                if x >= box.left and y >= box.bottom and x + step <= box.right and y + step <= box.top:
                    candidates.insert(kdb.Box(x, y, x + step, y + step))
        for polygon in candidates.inside(free).each():
            corner = polygon.bbox().p1
            origins.append((corner.x, corner.y))
    return name, origins


def tiles(die, pitch):
    """Tiles on the pattern's grid, so that no footprint straddles two."""
    step = die.um(pitch)
    size = max(1, round(TILE_UM / pitch)) * step
    area = die.area.bbox()
    left = die.die.left + ((area.left - die.die.left) // step) * step
    bottom = die.die.bottom + ((area.bottom - die.die.bottom) // step) * step
    for x in range(left, area.right, size):
        for y in range(bottom, area.top, size):
            yield kdb.Box(x, y, x + size, y + size)


def area_work(box):
    """Area of each density layer inside box, drawn and filled."""
    result = {}
    for name, specs in DENSITY_LAYERS:
        region = kdb.Region()
        for spec in specs:
            region += DIE.shapes(spec, box)
        result[name] = (region & kdb.Region(box)).area()
    return result


def densities(die, pool):
    boxes = []
    frame = die.die
    step = die.um(TILE_UM)
    for x in range(frame.left, frame.right, step):
        for y in range(frame.bottom, frame.top, step):
            boxes.append(kdb.Box(x, y, min(x + step, frame.right), min(y + step, frame.top)))
    totals = {name: 0 for name, _ in DENSITY_LAYERS}
    for result in pool.imap_unordered(area_work, boxes):
        for name, value in result.items():
            totals[name] += value
    return {name: 100.0 * value / frame.area() for name, value in totals.items()}


# ---------------------------------------------------------------- main step
def fill(layout, top, die, blocks=(), threads=1):
    global DIE
    start = time.time()
    DIE = Die(layout, top, die, blocks)
    # Workers are forked with the layout as it stands, so the pool that
    # measures the filled die is started after the fill is in.
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        before = densities(DIE, pool)
        jobs = [(name, box) for name, (pitch, _, _) in PATTERNS.items() for box in tiles(DIE, pitch)]
        found = {name: [] for name in PATTERNS}
        for name, origins in pool.imap_unordered(tile_work, jobs, chunksize=4):
            found[name] += origins

    for name, (pitch, pattern, _) in PATTERNS.items():
        cell = layout.create_cell(f"fill_{name}")
        for spec, (left, bottom, right, top_edge) in pattern:
            cell.shapes(layout.layer(*spec)).insert(kdb.DBox(left, bottom, right, top_edge))
        for x, y in sorted(found[name]):
            top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, y)))
        print(f"fill: {name:10s} {len(found[name]):8d} patterns")

    with context.Pool(threads) as pool:
        after = densities(DIE, pool)
    print("fill: layer       before   after  (% of the die)")
    for name, _ in DENSITY_LAYERS:
        print(f"fill: {name:10s} {before[name]:7.1f} {after[name]:7.1f}")
    print(f"fill: {time.time() - start:.0f} s on {threads} threads")
    return after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    layout = kdb.Layout()
    layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {arguments.input} has {len(tops)} top cells")
    fill(layout, tops[0], tops[0].dbbox(), arguments.block, arguments.threads)
    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)


if __name__ == "__main__":
    main()
