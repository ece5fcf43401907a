#!/usr/bin/env python3
# ============================================================================
# gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as kdb

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
KLAYOUT_TECH = KIT / "libs.tech" / "klayout"
CUT_LAYERS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]

# Bond pad layers. TopMetal2 covers the whole cell as its LEF pin does, and
# dfpad stops 7 um short of the side that meets the I/O cell, so that the pad
# leaves over 7 um of exit metal (Pad.fR). The opening is inset 5.5 um into
# dfpad, 18.5 um from the I/O cell's Activ (Pad.d1R asks 11.2).
TOPMETAL2   = (134, 0)
DFPAD       = (41, 0)
PASSIV      = (9, 0)
PAD_EXIT_UM = 7.0
PAD_OPENING_INSET_UM = 5.5


def fail(message):
    sys.exit(f"gds: {message}")


# ---------------------------------------------------------------- LEF facts
def lef_macros(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = None
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


def lef_vias(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*VIA\s+(\S+)", Path(path).read_text(errors="replace"), re.M | re.I))
    return names


# ---------------------------------------------------------------- DEF vias
def def_vias(text):
    section = re.search(r"^VIAS\b.*?^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^\s*-\s+(\S+)", section.group(0), re.M)) if section else set()


def count_via_uses(text):
    """Every word that follows a point in the wiring is a via: {name: count}."""
    uses = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section}\b.*?^END {section}", text, re.M | re.S)
        if not body:
            continue
        for name, columns, rows in re.findall(r"\)\s+([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body.group(0)):
            if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                uses[name] += int(columns or 1) * int(rows or 1)
    return uses


# ---------------------------------------------------------------- cell copies
def digest(cell, known):
    """Equal for cells drawn alike, whatever their children are named."""
    if cell.cell_index() not in known:
        layout = cell.layout()
        parts = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                parts.append(f"{info.layer}/{info.datatype} {shape}")
        for instance in cell.each_inst():
            array = instance.cell_inst
            parts.append(f"{digest(instance.cell, known)} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
        known[cell.cell_index()] = hashlib.sha1("\n".join(sorted(parts)).encode()).hexdigest()
    return known[cell.cell_index()]


class Merger:
    """Copies cell trees from other layouts into the target. A child whose
    name is taken is shared only when both are drawn alike, and is renamed
    otherwise."""

    def __init__(self, target):
        self.target = target
        self.target_digests = {}

    def target_layer(self, source, layer):
        return self.target.layer(source.get_info(layer))

    def fill(self, into, source_cell, mapping, source_digests):
        source = source_cell.layout()
        for layer in source.layer_indexes():
            if not source_cell.shapes(layer).is_empty():
                into.shapes(self.target_layer(source, layer)).insert(source_cell.shapes(layer))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.child(instance.cell, mapping, source_digests)
            into.insert(array)

    def child(self, source_cell, mapping, source_digests):
        index = source_cell.cell_index()
        if index in mapping:
            return mapping[index]
        name = source_cell.name
        if self.target.has_cell(name):
            existing = self.target.cell(name)
            if digest(existing, self.target_digests) == digest(source_cell, source_digests):
                mapping[index] = existing.cell_index()
                return mapping[index]
            serial = 1
            while self.target.has_cell(f"{name}${serial}"):
                serial += 1
            name = f"{name}${serial}"
        copy = self.target.create_cell(name)
        self.fill(copy, source_cell, mapping, source_digests)
        mapping[index] = copy.cell_index()
        return mapping[index]


# ---------------------------------------------------------------- bond pad
def draw_bondpad(layout, cell, size):
    width, height = (round(value / layout.dbu) for value in size)
    exit_length = round(PAD_EXIT_UM / layout.dbu)
    inset = round(PAD_OPENING_INSET_UM / layout.dbu)
    opening = kdb.Box(0, 0, width, height - exit_length)
    cell.shapes(layout.layer(*TOPMETAL2)).insert(kdb.Box(0, 0, width, height))
    cell.shapes(layout.layer(*DFPAD)).insert(opening)
    cell.shapes(layout.layer(*PASSIV)).insert(opening.enlarged(-inset, -inset))


def exit_sides(layout, top, name, size):
    """Bond pads whose exit side (local top edge) meets no other cell."""
    width, height = (round(value / layout.dbu) for value in size)
    edge = kdb.Box(0, height - 1, width, height + 1)
    astray = []
    for instance in top.each_inst():
        if instance.cell.name != name:
            continue
        strip = edge.transformed(instance.cplx_trans)
        neighbours = [other for other in top.each_overlapping_inst(strip)
                      if other.cell.name != name and not other.cell.name.startswith("VIA_")]
        if not neighbours:
            astray.append(str(instance.dbbox().center()))
    return astray


# ---------------------------------------------------------------- seal ring
def seal_ring(layout, top, die):
    """The kit's seal ring, made by its own script, as a child of top."""
    script = KLAYOUT_TECH / "tech" / "scripts" / "sealring.py"
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent), KLAYOUT_PATH=str(KLAYOUT_TECH))
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "sealring.gds"
        # The PCell's w runs along y, so width and height are swapped here.
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script),
                   "-rd", f"width={die.height():.3f}", "-rd", f"height={die.width():.3f}",
                   "-rd", f"output={output}"]
        run = subprocess.run(command, env=environment, cwd=folder, capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not output.exists():
            fail(f"sealring.py failed ({run.returncode}): {(run.stdout + run.stderr)[-500:]}")
        ring = kdb.Layout()
        ring.read(str(output))
    source = ring.cell("sealring")
    if source is None:
        fail("sealring.py wrote no cell sealring")
    if source.dbbox() != die.moved(-die.left, -die.bottom):
        fail(f"seal ring spans {source.dbbox()}, the die {die}")
    merger = Merger(layout)
    index = merger.child(source, {}, {})
    top.insert(kdb.CellInstArray(index, kdb.Trans(kdb.DVector(die.left, die.bottom).to_itype(layout.dbu))))
    return layout.cell(index)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--bondpad", action="append", default=[])
    parser.add_argument("--seal-ring", action="store_true")
    parser.add_argument("--fill", action="store_true")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--keep-out", action="append", default=[], help="CELL=FILE of critical wires, with --fill")
    arguments = parser.parse_args()
    start = time.time()

    # A relative LEF path would be taken from the DEF's folder, and the GDS
    # would then lose its vias with no more than a warning.
    lefs = [str(Path(path).resolve()) for path in arguments.lef]
    if arguments.keep_out and not arguments.fill:
        fail("--keep-out needs --fill")
    for path in lefs + arguments.gds + [arguments.def_file] + [entry.partition("=")[2] for entry in arguments.keep_out]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    macros = lef_macros(lefs)

    # ------------------------------------------------------------ DEF
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = str(KLAYOUT_TECH / "tech" / "sg13g2.map")
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = kdb.Layout()
    layout.read(str(Path(arguments.def_file).resolve()), options)
    text = Path(arguments.def_file).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    corners = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not corners:
        fail("the DEF has no rectangular DIEAREA")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = kdb.DBox(*(int(value) / units for value in corners.groups()))
    top = layout.cell(design)
    if top is None:
        fail(f"the DEF gave no cell {design}; top cells {[cell.name for cell in layout.top_cells()]}")
    print(f"gds: read {arguments.def_file} ({time.time() - start:.0f} s)")

    # ------------------------------------------------------------ vias
    via_names = def_vias(text) | lef_vias(lefs)
    wanted = count_via_uses(text)
    if unknown := sorted(set(wanted) - via_names):
        fail(f"the DEF places vias that no LEF or DEF defines: {', '.join(unknown[:8])}")
    del text
    placed = collections.Counter()
    masters = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            masters.add(name)
        elif name.startswith("VIA_") and name[4:] in via_names:
            placed[name[4:]] += instance.cell_inst.size()
        else:
            fail(f"{name} is placed in {design} but is neither a LEF macro nor a known via")
    cut_layers = [layout.find_layer(*cut) for cut in CUT_LAYERS]
    for name in placed:
        cell = layout.cell(f"VIA_{name}")
        if all(layer is None or cell.bbox(layer).empty() for layer in cut_layers):
            fail(f"via {name} has no cut in the GDS")
    if placed != wanted:
        differing = sorted(name for name in set(placed) | set(wanted) if placed[name] != wanted[name])
        fail("via counts differ from the DEF: " + ", ".join(f"{name} {placed[name]} of {wanted[name]}" for name in differing[:8]))
    print(f"gds: vias {sum(placed.values())} in {len(placed)} kinds, as in the DEF")

    # ------------------------------------------------------------ cells
    for name in masters:
        layout.cell(name).clear()
    libraries = []
    for path in arguments.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append((path, library, {}, {}))
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"no layout {path} for the block {name}")
        blocks[name] = path

    merger = Merger(layout)
    sources = collections.Counter()
    missing = []
    for name in sorted(masters - set(blocks) - set(arguments.bondpad)):
        for path, library, mapping, digests in libraries:
            if library.has_cell(name):
                merger.fill(layout.cell(name), library.cell(name), mapping, digests)
                sources[Path(path).name] += 1
                break
        else:
            missing.append(name)

    for name, path in blocks.items():
        if name not in masters:
            fail(f"the block {name} is not placed in {design}")
        block = kdb.Layout()
        block.read(path)
        if not block.has_cell(name):
            fail(f"{path} has no cell {name}")
        merger.fill(layout.cell(name), block.cell(name), {}, {})
        sources[Path(path).name] += 1

    for name in arguments.bondpad:
        if name not in masters:
            fail(f"the bond pad {name} is not placed in {design}")
        draw_bondpad(layout, layout.cell(name), macros[name])
        if astray := exit_sides(layout, top, name, macros[name]):
            fail(f"{len(astray)} {name} meet no I/O cell on their exit side, at {', '.join(astray[:4])}")
        sources["generated bond pad"] += 1

    missing += [name for name in masters if layout.cell(name).bbox().empty() and name not in missing]
    if missing:
        fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")
    for source, count in sorted(sources.items()):
        print(f"gds: {count:5d} masters from {source}")

    # ------------------------------------------------------------ seal ring and fill
    if arguments.seal_ring:
        seal_ring(layout, top, die)
        print("gds: seal ring added")
    if arguments.fill:
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        import fill
        fill.fill(layout, top, die, blocks=list(blocks), threads=arguments.threads, keep_outs=arguments.keep_out)

    # ------------------------------------------------------------ write
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".part")
    layout.write(str(partial), save)
    partial.replace(output)
    print(f"gds: wrote {output} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
