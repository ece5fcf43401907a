#!/usr/bin/env python3
# ============================================================================
# picture.py : picture of a placed level, cells coloured by unit
# ============================================================================
"""Run with $PYTHON_EXE (klayout module). Reads the outlines that
report_floorplan.tcl writes and renders them with KLayout. Synthesis names
registers after their hierarchy and leaves other cells unnamed, so registers
show their unit's colour and the rest is grey. From the clock tree on, the
picture shows the tree instead: its cells in red and each clock net as lines
from its driver to its loads, over the other cells in grey."""

import sys

import klayout.db as kdb
import klayout.lay as klay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0x8c6d31]


def colour(groups, group):
    if group == "unnamed":
        return 0xc8c8c8
    named = [name for name in groups if name != "unnamed"]
    return PALETTE[named.index(group) % len(PALETTE)]


def main():
    level, stage, output = sys.argv[1:4]
    rows = []
    dbu = 1000
    with open(f"build/{level}/reports/{stage}_outlines.tsv") as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu":
                dbu = int(fields[1])
                continue
            rows.append((fields[0], fields[1], fields[2], *map(int, fields[3:7])))
    tree = stage.startswith("4_")
    if not tree:
        rows = [row for row in rows if row[0] != "wire"]
        rows = [("cell", *row[1:]) if row[0] == "clock" else row for row in rows]

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(level)
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    # Groups by size, so that the largest units get the first colours
    sizes = {}
    for kind, group, *_ in rows:
        if kind == "cell":
            sizes[group or "unnamed"] = sizes.get(group or "unnamed", 0) + 1
    groups = [] if tree else sorted(sizes, key=lambda name: -sizes[name])

    for kind, group, name, x0, y0, x1, y1 in rows:
        box = kdb.Box(x0, y0, x1, y1)
        if kind == "wire":
            width = 2 * dbu if group == "trunk" else 0
            top.shapes(layer("wire " + group)).insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y1)], width))
        elif kind == "cell" and tree:
            top.shapes(layer("cell")).insert(box)
        elif kind == "cell" and name.startswith("spare_g"):
            # Spare groups are drawn black and 8 um larger, to be seen at the chip's scale
            top.shapes(layer("spare")).insert(box.enlarged(8 * dbu, 8 * dbu))
        elif kind == "cell":
            top.shapes(layer("cell " + (group or "unnamed"))).insert(box)
        else:
            top.shapes(layer(kind)).insert(box)
        if kind == "macro":
            text = kdb.Text(name.split("/u_macro")[0].split("/")[-1], kdb.Trans(kdb.Point((x0 + x1) // 2, (y0 + y1) // 2)))
            top.shapes(layer("label")).insert(text)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(40.0 if level == "rfbe_chip" else 20.0))
    index = view.show_layout(layout, False)

    def style(key, color, pattern, frame=None):
        props = klay.LayerPropertiesNode()
        props.source = f"{list(layers).index(key) + 1}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = frame if frame is not None else color
        props.dither_pattern = pattern
        props.name = key
        view.insert_layer(view.end_layers(), props)

    view.clear_layers()
    for key in ("die", "core", "pad", "blockage", "macro"):
        if key in layers:
            style(key, {"die": 0xffffff, "core": 0xf4f4f4, "pad": 0x999999,
                        "blockage": 0xffdddd, "macro": 0x4a4a8a}[key],
                  {"die": 1, "core": 0, "pad": 0, "blockage": 2, "macro": 0}[key], 0x000000)
    if tree:
        for key, color in (("cell", 0xd8d8d8), ("wire leaf", 0x9ecae1), ("clock", 0xd62728), ("wire trunk", 0x08306b)):
            if key in layers:
                style(key, color, 0)
    for position, group in enumerate(groups):
        style("cell " + group, colour(groups, group), 0)
    if "spare" in layers:
        style("spare", 0x000000, 0)
    if "label" in layers:
        style("label", 0xffffff, 0, 0xffffff)

    view.max_hier()
    view.zoom_fit()
    width = 2400
    die = next(row for row in rows if row[0] == "die")
    height = int(width * (die[6] - die[4]) / (die[5] - die[3])) + 20
    view.save_image(output, width, height)
    with open(output + ".legend.txt", "w") as handle:
        handle.write(f"# Written by flow/picture.py: colours in {output}\n")
        if tree:
            clock_cells = sum(1 for row in rows if row[0] == "clock")
            trunk = sum(1 for row in rows if row[0] == "wire" and row[1] == "trunk")
            leaf = sum(1 for row in rows if row[0] == "wire" and row[1] == "leaf")
            handle.write(f"#d62728  clock buffers and gates, {clock_cells} cells\n")
            handle.write(f"#08306b  clock nets to tree cells and macros, {trunk} lines\n")
            handle.write(f"#9ecae1  clock nets to registers, {leaf} lines\n")
            handle.write("#d8d8d8  other cells\n")
        else:
            for position, group in enumerate(groups):
                handle.write(f"#{colour(groups, group):06x}  {group:40s} {sizes[group]} cells\n")
            spares = sum(1 for row in rows if row[0] == "cell" and row[2].startswith("spare_g"))
            handle.write(f"#000000  {'spare cells, drawn 8 um larger':40s} {spares} cells\n")


if __name__ == "__main__":
    main()
