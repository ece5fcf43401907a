#!/usr/bin/env python3
# ============================================================================
# fill.py : Activ, GatPoly and metal fill of the chip in tiles
# ============================================================================
# Unlike the kit's fill macros this fill keeps off macros, bond pads and I/O
# cells, and Activ and GatPoly fill also keeps off every cell's outline.
import argparse
import multiprocessing
import random
import sys
import time

import klayout.db as kdb

# ---------------------------------------------------------------- layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0)
TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK = (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)
EDGESEAL, DFPAD = (39, 0), (41, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER, NOFILL, PIN, SLIT = 22, 23, 2, 24
NO_METAL_FILLER = (160, 0)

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

# ---------------------------------------------------------------- cut metal fill
# Metal1 to Metal5 fill is the free area itself, cut into pieces by a grid of
# slots, so that it reaches between routed wires where no fixed square fits.
# A slot is the filler space wide, and the slots are one largest piece apart.
CUT_METALS     = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_SPACE_UM   = 0.42      # MFil.b, MFil.c
# Fill pieces keep this far from the drawn metal of their own layer. At the
# rule's 0.42 um, fill treated as grounded cost 0.37 to 0.44 ns of setup at
# the slow corner (fill effect, run r11). Metal2, whose pin stubs are
# everywhere, keeps a smaller gap to stay above its 35% global density.
CUT_WIRE_GAP_UM = {"Metal1": 1.0, "Metal2": 0.7, "Metal3": 1.5, "Metal4": 1.5, "Metal5": 1.5}
# Where those gaps leave Metal(n) with its fill under WINDOW_TARGET in an
# 800 um window (MFil.h asks 25%; run r13 left seven Metal3 windows over the
# middle of the die short of it at 1.5 um), the cut tiles under the window
# are filled again with the next gap of the ladder, down to the rule's space.
CUT_GAP_LADDER_UM = [1.0, 0.7, 0.42]
WINDOW_UM      = 800.0
WINDOW_STEP_UM = 200.0
WINDOW_TARGET  = 0.28
CUT_WIDTH_UM   = 1.0       # MFil.a1
CUT_PIECE_UM   = 5.0       # MFil.a2
CUT_TRANS_UM   = 1.0       # MFil.d
CUT_TILE_STEPS = 44

# Pieces are thinned where a tile would pass this share of metal, drawn and
# filled, so that the 60% global and 75% window maxima keep their margin.
CUT_TARGET = {"Metal1": 0.45, "Metal2": 0.55, "Metal3": 0.45, "Metal4": 0.45, "Metal5": 0.45}

# ---------------------------------------------------------------- critical wires
# Fill keeps this far from the wires of nets that bind setup, on their own
# layer and on the metal layers directly above and below, TopMetal1 fill
# over Metal5 included. The kit's extraction tables end at 2.52 um for
# coupling on one layer and at 2.16 um on the diagonal to the next layer.
CRITICAL_GAP_UM = 2.5
# The ladder keeps that gap on every rung. Windows still under the floor
# after the last rung are filled again with the critical wires at the next
# gap here, and then at the ordinary one, to stay above the 25% of MFil.h
# with 1% for the window estimate.
CRITICAL_GAP_LADDER_UM = [1.5]
CRITICAL_WINDOW_FLOOR = 0.26
# Global density of each cut metal, drawn and filled, over the die: the
# kit asks at least 35% (M1.j, M2.j, M3.j, M4.j, M5.j). Run r19's top left
# Metal2 at 34.28% (its critical gap took 4.71% of the die), and sign-off's
# density deck failed M2.j. While a layer is under this floor, the tiles at
# its lowest rung of the ladder move up one rung and are filled again, so
# the critical gap is given up last, and then only in as many tiles as the
# missing area needs.
GLOBAL_FLOOR = 0.36
METAL_STACK = list(METALS)

TILE_UM     = 240.0
SEAL_GAP_UM = 5.0
PAD_GAP_UM  = 10.0
MACRO_GAP_UM = 1.0
MACRO_MIN_HEIGHT_UM = 20.0
DENSITY_LAYERS = [("Activ", [ACTIV, (1, FILLER)]), ("GatPoly", [GATPOLY, (5, FILLER)])] + \
                 [(metal, [(number, 0), (number, FILLER)]) for metal, number in METALS.items()]


def read_wires(path, units, outline):
    """Rectangles of a critical wire file as {layer name: [Box]}, in the
    coordinates of the cell whose outline is given."""
    wires = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"fill: cannot read {path}: {error}")
    expected = [f"units {units}", f"outline {outline.left} {outline.bottom} {outline.right} {outline.top}"]
    for number, (line, wanted) in enumerate(zip(lines, expected), 1):
        if line != wanted:
            raise SystemExit(f"fill: {path}:{number}: '{line}' where the layout has '{wanted}'")
    if len(lines) < 2:
        raise SystemExit(f"fill: {path} has no units and outline lines")
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        try:
            if len(words) != 5 or words[0] not in METALS:
                raise ValueError
            left, bottom, right, top = (int(word) for word in words[1:])
            if left >= right or bottom >= top:
                raise ValueError
        except ValueError:
            raise SystemExit(f"fill: {path}:{number}: unparsed line '{line}'")
        wires.setdefault(words[0], []).append(kdb.Box(left, bottom, right, top))
    return wires


def place_wires(layout, top, die, keep_outs):
    """Critical wires of every CELL=FILE in the coordinates of top, through
    each instance of CELL, as a layout of one cell with a layer a metal."""
    placed = kdb.Layout()
    placed.dbu = layout.dbu
    cell = placed.create_cell("critical")
    layers = {name: placed.layer(number, 0) for name, number in METALS.items()}
    units = round(1 / layout.dbu)
    for entry in keep_outs:
        name, _, path = entry.partition("=")
        if name == top.name:
            placements, outline = [kdb.ICplxTrans()], die
        elif layout.has_cell(name):
            child = layout.cell(name)
            placements = [trans for instance in top.each_inst() if instance.cell_index == child.cell_index()
                          for trans in instance.cell_inst.each_cplx_trans()]
            outline = child.bbox()
        else:
            raise SystemExit(f"fill: no cell {name} for the critical wires of {path}")
        if not placements:
            raise SystemExit(f"fill: {name} is not placed in {top.name}")
        wires = read_wires(path, units, outline)
        count = 0
        for trans in placements:
            for metal, boxes in wires.items():
                shapes = cell.shapes(layers[metal])
                for box in boxes:
                    shapes.insert(box.transformed(trans))
                    count += 1
        print(f"fill: {count:8d} critical wire shapes from {path} through {len(placements)} {name}")
    return placed, cell, layers


class Die:
    """What every tile needs: the layout, the fill area and the outlines."""

    def __init__(self, layout, top, die, blocks, keep_outs=()):
        self.layout, self.top, self.blocks = layout, top, set(blocks)
        self.dbu = layout.dbu
        self.die = die.to_itype(self.dbu) if isinstance(die, kdb.DBox) else die
        self.critical = place_wires(layout, top, self.die, keep_outs) if keep_outs else None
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

    def critical_wires(self, name, box):
        """Critical wires on name and on the metals directly above and below it."""
        region = kdb.Region()
        if self.critical is not None:
            _, cell, layers = self.critical
            at = METAL_STACK.index(name)
            for metal in METAL_STACK[max(0, at - 1):at + 2]:
                region.insert(cell.begin_shapes_rec_overlapping(layers[metal], box))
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
    """Fill origins of one pattern in one tile, and how many the critical
    wires of the metal below took away."""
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
        return name, [], 0

    window = free.bbox().enlarged(reach, reach)
    blocked = die.shapes(DFPAD, window).sized(die.um(PAD_GAP_UM))
    for spec, distance in keepouts:
        shapes = die.shapes(spec, window, inside_macros=False)
        if not shapes.is_empty():
            blocked += shapes.sized(die.um(distance)) if distance else shapes
    free -= blocked

    origins = footprints(box, step, free)
    critical = die.critical_wires(name, window) if name in METALS else kdb.Region()
    if critical.is_empty():
        return name, origins, 0
    kept = footprints(box, step, free - critical.sized(die.um(CRITICAL_GAP_UM)))
    return name, kept, len(origins) - len(kept)


def footprints(box, step, free):
    """Footprints on the die's grid in box, kept where they lie wholly in free."""
    die = DIE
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
    return origins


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


def opened(region, width):
    """Parts of region in which a square of the given width fits."""
    half = width // 2
    return region.sized(-half).sized(half)


def slots(box, step, half, offset=0):
    """Slots of 2 * half on lines every step, from box's corner plus offset."""
    region = kdb.Region()
    for x in range(box.left + offset, box.right + 1, step):
        region.insert(kdb.Box(x - half, box.bottom - half, x + half, box.top + half))
    for y in range(box.bottom + offset, box.top + 1, step):
        region.insert(kdb.Box(box.left - half, y - half, box.right + half, y + half))
    return region


def cut_work(job):
    """Fill pieces of one metal in one tile at one wire gap, as polygons, and
    the fill area that the critical gap took away."""
    name, box, gap_um, critical_um = job
    die = DIE
    number = METALS[name]
    reach = die.um(PAD_GAP_UM + CUT_TRANS_UM + (critical_um or 0))
    around = box.enlarged(reach, reach)

    # Free area
    _, macros = die.placed(around)
    free = (die.area & kdb.Region(box)) - macros.sized(die.um(MACRO_GAP_UM))
    if free.is_empty():
        return name, box, [], 0, 0
    blocked = die.shapes(DFPAD, around).sized(die.um(PAD_GAP_UM))
    gap = die.um(gap_um)
    keepouts = [((number, 0), gap), ((number, PIN), gap), ((number, SLIT), 0), ((number, NOFILL), 0),
                (NO_METAL_FILLER, 0), (TRANS, die.um(CUT_TRANS_UM))]
    for spec, distance in keepouts:
        shapes = die.shapes(spec, around, inside_macros=False)
        if not shapes.is_empty():
            blocked += shapes.sized(distance) if distance else shapes
    free -= blocked

    critical = die.critical_wires(name, around) if critical_um else kdb.Region()
    if critical.is_empty():
        kept, dropped = cut_pieces(name, box, free)
        return name, box, kept, dropped, 0
    kept, dropped = cut_pieces(name, box, free - critical.sized(die.um(critical_um)))
    plain, _ = cut_pieces(name, box, free)
    removed = sum(polygon.area() for polygon in plain) - sum(polygon.area() for polygon in kept)
    return name, box, kept, dropped, removed


def cut_pieces(name, box, free):
    """Pieces cut from the free area of one tile, thinned to the tile's
    target: (polygons, count dropped on the filler rules)."""
    die = DIE
    number = METALS[name]
    space, width = die.um(CUT_SPACE_UM), die.um(CUT_WIDTH_UM)
    step = die.um(CUT_PIECE_UM + CUT_SPACE_UM)
    half = space // 2
    free = opened(free, width)

    # Pieces between the slots, then the rest between slots moved half a step
    pieces = opened(free - slots(box, step, half), width)
    rest = (free - pieces.sized(space)) & kdb.Region(box.enlarged(-half, -half))
    pieces += opened(rest - slots(box, step, half, step // 2), width)

    # Pieces are held to the filler rules, which measure corner to corner.
    # Where two keep-outs meet at a corner, the free area can narrow below
    # the width or the space on the diagonal only, and such pieces are dropped.
    # A marker between two corners has no area, so it is widened by 1 dbu.
    failing = kdb.Region()
    failing += pieces.width_check(width).polygons(1)
    failing += pieces.space_check(space).polygons(1)
    pieces = pieces.merged()
    dropped = (pieces.interacting(failing) + pieces.with_bbox_max(die.um(CUT_PIECE_UM) + 1, None)).merged()
    pieces -= dropped
    if pieces.is_empty():
        return [], dropped.count()

    # Thinning down to the tile's target
    frame = kdb.Region(box) & kdb.Region(die.die)
    drawn = (die.shapes((number, 0), box) & frame).area()
    limit = CUT_TARGET[name] * frame.area() - drawn
    kept = list(pieces.each())
    if pieces.area() > limit:
        generator = random.Random(box.left * 7919 + box.bottom)
        generator.shuffle(kept)
        total, chosen = 0, []
        for polygon in kept:
            if total + polygon.area() <= limit:
                chosen.append(polygon)
                total += polygon.area()
        kept = chosen
    return kept, dropped.count()


def cut_tiles(die):
    """Tiles whose edges lie on slot centres, so neighbours stay a slot apart."""
    step = die.um(CUT_PIECE_UM + CUT_SPACE_UM)
    size = CUT_TILE_STEPS * step
    area = die.area.bbox()
    for x in range(die.die.left, area.right, size):
        for y in range(die.die.bottom, area.top, size):
            box = kdb.Box(x, y, x + size, y + size)
            if box.overlaps(area):
                yield box


def cells_of(die):
    """Cells of WINDOW_STEP_UM on the die, from its lower left corner."""
    step = die.um(WINDOW_STEP_UM)
    frame = die.die
    return [kdb.Box(x, y, min(x + step, frame.right), min(y + step, frame.top))
            for x in range(frame.left, frame.right, step) for y in range(frame.bottom, frame.top, step)]


def drawn_work(box):
    """Drawn metal and filler already in the layout, of each cut metal in box."""
    result = {}
    for name in CUT_METALS:
        region = DIE.shapes((METALS[name], 0), box) + DIE.shapes((METALS[name], FILLER), box)
        result[name] = (region & kdb.Region(box)).area()
    return box, result


def windows(die, cells, drawn, pieces, name):
    """Density of name with its fill in every window of WINDOW_UM whose corner
    lies on the cell grid, and windows flush with the die's upper and right
    edges: a list of (density, window box)."""
    step, size = die.um(WINDOW_STEP_UM), die.um(WINDOW_UM)
    frame = die.die
    filled = {}
    for tile_pieces in pieces.values():
        for polygon in tile_pieces:
            centre = polygon.bbox().center()
            key = (frame.left + ((centre.x - frame.left) // step) * step,
                   frame.bottom + ((centre.y - frame.bottom) // step) * step)
            filled[key] = filled.get(key, 0) + polygon.area()
    area = {(cell.left, cell.bottom): drawn[cell.left, cell.bottom][name] + filled.get((cell.left, cell.bottom), 0)
            for cell in cells}
    lefts = sorted({x for x, _ in area if x + size <= frame.right} | {max(frame.left, frame.right - size)})
    bottoms = sorted({y for _, y in area if y + size <= frame.top} | {max(frame.bottom, frame.top - size)})
    result = []
    for left in lefts:
        for bottom in bottoms:
            window = kdb.Box(left, bottom, min(left + size, frame.right), min(bottom + size, frame.top))
            # flush windows start off the grid: cells count by their overlap
            total = 0.0
            for cell in cells:
                part = cell & window
                if not part.empty() and part.area() > 0:
                    total += area[cell.left, cell.bottom] * part.area() / cell.area()
            result.append((total / window.area(), window))
    return result


def global_density(die, cells, drawn, pieces, name):
    """Density of name with its fill over the whole die."""
    total = sum(drawn[cell.left, cell.bottom][name] for cell in cells)
    total += sum(polygon.area() for tile in pieces.values() for polygon in tile)
    return total / die.die.area()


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
def rung_label(rung, critical):
    gap, critical_gap = rung
    if not critical:
        return f"{gap:g} um"
    return f"{gap:g} um ({critical_gap:g} um critical)" if critical_gap else f"{gap:g} um (no critical gap)"


def fill(layout, top, die, blocks=(), threads=1, keep_outs=()):
    global DIE
    start = time.time()
    DIE = Die(layout, top, die, blocks, keep_outs)
    # Workers are forked with the layout as it stands, so the pool that
    # measures the filled die is started after the fill is in.
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        before = densities(DIE, pool)
        jobs = [(name, box) for name, (pitch, _, _) in PATTERNS.items() for box in tiles(DIE, pitch)]
        found = {name: [] for name in PATTERNS}
        taken = {name: 0 for name in PATTERNS}
        for name, origins, count in pool.imap_unordered(tile_work, jobs, chunksize=4):
            found[name] += origins
            taken[name] += count
        # Rungs of (wire gap, critical gap). The critical gap stays while the
        # wire gap comes down, and is lowered on rungs of its own after that.
        critical = CRITICAL_GAP_UM if keep_outs else None
        gaps = {name: [(CUT_WIRE_GAP_UM[name], critical)]
                + [(gap, critical) for gap in CUT_GAP_LADDER_UM if gap < CUT_WIRE_GAP_UM[name]]
                for name in CUT_METALS}
        if critical:
            for rungs in gaps.values():
                rungs += [(rungs[-1][0], gap) for gap in CRITICAL_GAP_LADDER_UM] + [(rungs[-1][0], None)]
        level = {(name, box.left, box.bottom): 0 for name in CUT_METALS for box in cut_tiles(DIE)}
        jobs = [(name, box, *gaps[name][0]) for name in CUT_METALS for box in cut_tiles(DIE)]
        pieces = {name: {} for name in CUT_METALS}
        dropped = {name: {} for name in CUT_METALS}
        removed = {name: {} for name in CUT_METALS}
        cells = cells_of(DIE)
        drawn = {(box.left, box.bottom): result for box, result in pool.imap_unordered(drawn_work, cells)}
        while jobs:
            for name, box, polygons, count, area in pool.imap_unordered(cut_work, jobs):
                pieces[name][box.left, box.bottom] = polygons
                dropped[name][box.left, box.bottom] = count
                removed[name][box.left, box.bottom] = area
            # Windows short of the target get their tiles filled again at the
            # next rung of the ladder, until none is short or the ladder ends
            jobs = []
            for name in CUT_METALS:
                found_windows = windows(DIE, cells, drawn, pieces[name], name)
                for box in cut_tiles(DIE):
                    key = (name, box.left, box.bottom)
                    if level[key] + 1 == len(gaps[name]):
                        continue
                    wire_gap, critical_gap = gaps[name][level[key] + 1]
                    limit = CRITICAL_WINDOW_FLOOR if critical and critical_gap != critical else WINDOW_TARGET
                    if any(density < limit and box.overlaps(window) for density, window in found_windows):
                        level[key] += 1
                        jobs.append((name, box, wire_gap, critical_gap))
            refilled = sorted({(name, *gaps[name][level[name, box.left, box.bottom]]) for name, box, *_ in jobs},
                              key=lambda item: (item[0], -item[1], -(item[2] or 0)))
            for name, gap, critical_gap in refilled:
                count = sum(1 for job in jobs if job[0] == name and job[2:] == (gap, critical_gap))
                if critical and critical_gap != critical:
                    print(f"fill: {name:10s} {count:8d} tiles under windows short of {100 * CRITICAL_WINDOW_FLOOR:.0f}%"
                          f" filled again with a gap of {critical_gap or gap:g} um from critical wires")
                else:
                    print(f"fill: {name:10s} {count:8d} tiles under windows short of {100 * WINDOW_TARGET:.0f}%"
                          f" filled again with a gap of {gap:g} um")
            # Once no window is short, a layer under its global floor moves
            # the tiles of its lowest rung up one rung
            if not jobs:
                for name in CUT_METALS:
                    density = global_density(DIE, cells, drawn, pieces[name], name)
                    movable = [box for box in cut_tiles(DIE) if level[name, box.left, box.bottom] + 1 < len(gaps[name])]
                    if density >= GLOBAL_FLOOR or not movable:
                        continue
                    lowest = min(level[name, box.left, box.bottom] for box in movable)
                    chosen = [box for box in movable if level[name, box.left, box.bottom] == lowest]
                    # Where the next rung narrows the critical gap, only as
                    # many tiles move as the missing area asks, those whose
                    # critical gap took most first, with a quarter to spare
                    if gaps[name][lowest + 1][1] != gaps[name][lowest][1]:
                        missing = (GLOBAL_FLOOR - density) * DIE.die.area() * 1.25
                        chosen.sort(key=lambda box: (-removed[name].get((box.left, box.bottom), 0),
                                                     box.left, box.bottom))
                        taken_area, count = 0, 0
                        for box in chosen:
                            count += 1
                            taken_area += removed[name].get((box.left, box.bottom), 0)
                            if taken_area >= missing:
                                break
                        chosen = chosen[:count]
                    for box in chosen:
                        key = (name, box.left, box.bottom)
                        level[key] += 1
                        jobs.append((name, box, *gaps[name][level[key]]))
                    print(f"fill: {name:10s} global density {100 * density:.2f}% under {100 * GLOBAL_FLOOR:.0f}%:"
                          f" {sum(1 for job in jobs if job[0] == name)} tiles filled again at"
                          f" {rung_label(gaps[name][lowest + 1], critical)}")
        for name in CUT_METALS:
            density = global_density(DIE, cells, drawn, pieces[name], name)
            print(f"fill: {name:10s} global density {100 * density:5.2f}% with its fill (floor {100 * GLOBAL_FLOOR:.0f}%)")
            density, window = min(windows(DIE, cells, drawn, pieces[name], name), key=lambda item: item[0])
            print(f"fill: {name:10s} window minimum {100 * density:5.1f}% in the {WINDOW_UM:g} um window at"
                  f" ({window.left * DIE.dbu:g}, {window.bottom * DIE.dbu:g}) um")
            used = {}
            for key, index in level.items():
                if key[0] == name:
                    used[gaps[name][index]] = used.get(gaps[name][index], 0) + 1
            order = sorted(used.items(), key=lambda item: (-item[0][0], -(item[0][1] or 0)))
            print(f"fill: {name:10s} tiles by wire gap: "
                  + ", ".join(f"{rung_label(rung, critical)} {count}" for rung, count in order))
            if critical:
                area = sum(removed[name].values()) * DIE.dbu ** 2
                total = sum(polygon.area() for tile in pieces[name].values() for polygon in tile) * DIE.dbu ** 2
                print(f"fill: {name:10s} critical gap took {area:10.0f} um2 of fill, "
                      f"{100 * area / (area + total) if area + total else 0:.1f}% of the layer's fill, "
                      f"{100 * area / DIE.die.area() / DIE.dbu ** 2:.2f}% of the die")
        pieces = {name: [polygon for tile in tiles_of.values() for polygon in tile] for name, tiles_of in pieces.items()}
        dropped = {name: sum(counts.values()) for name, counts in dropped.items()}

    for name, (pitch, pattern, _) in PATTERNS.items():
        cell = layout.create_cell(f"fill_{name}")
        for spec, (left, bottom, right, top_edge) in pattern:
            cell.shapes(layout.layer(*spec)).insert(kdb.DBox(left, bottom, right, top_edge))
        for x, y in sorted(found[name]):
            top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, y)))
        print(f"fill: {name:10s} {len(found[name]):8d} patterns"
              + (f", {taken[name]} left out over critical wires" if keep_outs and name in METALS else ""))

    # Cut pieces go into one cell a metal, placed once
    for name in CUT_METALS:
        cell = layout.create_cell(f"fill_{name}")
        shapes = cell.shapes(layout.layer(METALS[name], FILLER))
        for polygon in sorted(pieces[name], key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
            shapes.insert(polygon)
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
        print(f"fill: {name:10s} {len(pieces[name]):8d} pieces, {dropped[name]} dropped on the filler rules")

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
    parser.add_argument("--keep-out", action="append", default=[], help="CELL=FILE of critical wires")
    arguments = parser.parse_args()
    layout = kdb.Layout()
    layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {arguments.input} has {len(tops)} top cells")
    fill(layout, tops[0], tops[0].dbbox(), arguments.block, arguments.threads, arguments.keep_out)
    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)


if __name__ == "__main__":
    main()
