#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : standard cells of each unit in a flat netlist
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

from spare_cells import TIES, is_spare

# ---------------------------------------------------------------- units
# Instance path to the module behind it, longest prefix first
UNITS = {
    "rfbe_chip": [
        ("u_core/u_vin", "rfbe_vin"),
        ("u_core/u_tile_writer", "rfbe_tile_writer"),
        ("u_core/u_encoder/u_color", "rfbe_color"),
        ("u_core/u_encoder/u_hextile/u_merge", "rfbe_hextile_merge"),
        ("u_core/u_encoder/u_hextile/u_emit", "rfbe_hextile_emit"),
        ("u_core/u_encoder/u_hextile", "rfbe_hextile"),
        ("u_core/u_encoder/u_zrle", "rfbe_zrle"),
        ("u_core/u_encoder", "rfbe_encoder"),
        ("u_core/u_framer", "rfbe_framer"),
        ("u_core/u_sout", "rfbe_sout"),
        ("u_core/u_spi", "rfbe_spi"),
        ("u_core/u_regs", "rfbe_regs"),
        ("u_core/u_bist", "rfbe_bist"),
        ("u_core", "wrappers"),
    ],
    "rfbe_deflate": [
        ("u_input", "rfbe_deflate_input"),
        ("u_engine/u_window", "rfbe_deflate_window"),
        ("u_engine", "rfbe_deflate_engine"),
        ("u_coder", "rfbe_deflate_coder"),
        ("u_bist", "rfbe_bist"),
        ("u_hist", "rfbe_sram_512x64"),
        ("u_link0", "rfbe_sram_512x64"),
        ("u_link1", "rfbe_sram_512x64"),
        ("u_head", "rfbe_sram_512x16"),
        ("", "rfbe_deflate"),
    ],
}

# Rows of the Design Specification's unit table, from the rows above
PLAN_ROWS = [
    ("rfbe_vin", ["rfbe_chip:rfbe_vin"]),
    ("rfbe_tile_writer", ["rfbe_chip:rfbe_tile_writer"]),
    ("rfbe_color", ["rfbe_chip:rfbe_color"]),
    ("rfbe_hextile", ["rfbe_chip:rfbe_hextile", "rfbe_chip:rfbe_hextile_merge", "rfbe_chip:rfbe_hextile_emit"]),
    ("rfbe_zrle", ["rfbe_chip:rfbe_zrle"]),
    ("rfbe_encoder", ["rfbe_chip:rfbe_encoder"]),
    ("rfbe_deflate", ["rfbe_deflate:*"]),
    ("rfbe_framer", ["rfbe_chip:rfbe_framer"]),
    ("rfbe_sout", ["rfbe_chip:rfbe_sout"]),
    ("rfbe_spi", ["rfbe_chip:rfbe_spi"]),
    ("rfbe_regs", ["rfbe_chip:rfbe_regs"]),
    ("rfbe_bist", ["rfbe_chip:rfbe_bist"]),
    ("Clock, reset and test wrappers", ["rfbe_chip:wrappers"]),
    ("Cells of no unit", ["rfbe_chip:unassigned", "rfbe_deflate:unassigned"]),
    ("Clock tree", ["rfbe_chip:clock tree", "rfbe_deflate:clock tree"]),
]

KINDS = ("flops", "gates", "ties", "bufinv", "hold", "scan", "diodes", "logic")

# Cells that the flow adds by name, outside any unit's hierarchy
CLOCK_TREE = re.compile(
    r"^(clkbuf_|clkload|clkdelay_|clkfar_|clksplit_|delaybuf_\d+_|so_clk_out_(delay|driver)|\w+_reg_clock\d)")
# Clock buffers that flow/rfbe_chip/clock.tcl adds by name. The unit table
# leaves them to the vote of their loads, the table by kind counts them in
# the clock tree.
CLOCK_ADDED = re.compile(r"^(clknear_\d|vi_test_clock\d)")
HOLD = re.compile(r"^hold\d")
SCAN = re.compile(r"^scan_lockup")

FINAL_KINDS = ("logic", "clock tree", "tie", "spare", "antenna diode", "decoupling", "fill")
CELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:#]")


# ---------------------------------------------------------------- netlist
class Cell:
    __slots__ = ("name", "type", "inputs", "outputs", "unit", "kind")

    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.inputs = []
        self.outputs = []
        self.unit = None
        self.kind = None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    instantiated = set()
    for body in modules.values():
        instantiated.update(re.findall(r"(?m)^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body))
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        sys.exit(f"unit_cells: {path} holds {len(tops)} top modules, expected one flat module")
    top = tops[0]

    cells = []
    for statement in modules[top].split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[0] in (
                "input", "output", "inout", "wire", "reg", "assign", "module"):
            continue
        cell = Cell(name_of(tokens[1]), tokens[0])
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth, end = 1, index + 3
                while end < len(tokens) and depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                for net in nets_of(tokens[index + 3:end - 1]):
                    (cell.outputs if pin in OUTPUT_PINS else cell.inputs).append(net)
                index = end
            else:
                index += 1
        cells.append(cell)
    return top, cells


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def nets_of(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0].isalpha() or token[0] in "_\\$":
            net = name_of(token)
            if index + 2 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 2].isdigit():
                net += f"[{tokens[index + 2]}]"
                index += 3
            nets.append(net)
        index += 1
    return nets


def read_def_components(path):
    counts = collections.Counter()
    design = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    counts[fields[2]] += 1
    return design, counts


# ---------------------------------------------------------------- classes
def kind_of(cell):
    cell_type = cell.type
    if re.match(r"sg13g2_s?df", cell_type):
        return "flops"
    if "lgcp" in cell_type:
        return "gates"
    if cell_type.startswith("sg13g2_tie"):
        return "ties" if not SCAN.match(cell.name) else "scan"
    if cell_type.startswith("sg13g2_antenna"):
        return "diodes"
    if re.match(r"sg13g2_dl[lh]", cell_type):
        return "scan"
    if HOLD.match(cell.name) or cell_type.startswith("sg13g2_dlygate"):
        return "hold"
    if cell_type.startswith(("sg13g2_buf_", "sg13g2_inv_")):
        return "bufinv"
    if "/u_scan_out_mux" in "/" + cell.name:
        return "scan"
    return "logic"


def is_physical(cell_type):
    return cell_type.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad",
                                 "sg13g2_fill", "sg13g2_decap"))


def in_clock_tree(cell):
    clock_driver = cell.kind == "bufinv" and any(net.startswith("clknet_") for net in cell.outputs)
    return bool(CLOCK_TREE.match(cell.name)) or clock_driver


def unit_of_path(level, name):
    for prefix, unit in UNITS[level]:
        if prefix == "" or name == prefix or name.startswith(prefix + "/"):
            return unit
    return None


def hierarchical(level, name):
    if "/" not in name:
        return None
    return unit_of_path(level, name)


# Yosys names a flattened cell "$flatten\\u_a/\\u_b/$abc$..." when it is
# written with -norename. Instances of the two writes pair up in order.
def read_names(renamed_path, named_path):
    paths = {}
    level, renamed = read_netlist(renamed_path)
    _, named = read_netlist(named_path)
    if [cell.type for cell in renamed] != [cell.type for cell in named]:
        sys.exit(f"unit_cells: {renamed_path} and {named_path} are not the same netlist")
    for short, full in zip(renamed, named):
        if full.name.startswith("$auto$insbuf"):
            continue
        if full.name.startswith("$flatten"):
            parts = full.name[len("$flatten"):].split("/")
            path = "/".join(part[1:] for part in parts if part.startswith("\\"))
        else:
            path = full.name.rpartition("/")[0]
        paths[short.name] = path
    return level, paths


# ---------------------------------------------------------------- attribution
# A cell whose name keeps its instance path belongs to that unit, and so does
# a synthesized cell found in the names netlist. Any other cell takes the unit
# of most of its loads, else of most of its drivers, repeated until nothing
# changes. Without a names netlist the name of a cell's output net is tried
# first, which puts logic at a unit's output port into the unit above it.
def attribute(level, cells, paths=None):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    kept = []
    for cell in cells:
        if is_physical(cell.type) or cell.type.startswith("RM_IHPSG13_") or cell.type in UNITS:
            continue
        cell.kind = kind_of(cell)
        if in_clock_tree(cell):
            cell.unit = "clock tree"
        elif paths is not None and cell.name in paths:
            cell.unit = unit_of_path(level, paths[cell.name])
        else:
            cell.unit = hierarchical(level, cell.name)
        for net in cell.outputs:
            drivers[net].append(cell)
        for net in cell.inputs:
            loads[net].append(cell)
        kept.append(cell)

    for cell in kept:
        if cell.unit is None and paths is None:
            for net in cell.outputs:
                unit = hierarchical(level, net)
                if unit:
                    cell.unit = unit
                    break

    def vote(neighbours):
        tally = collections.Counter(
            other.unit for other in neighbours if other.unit and other.unit != "clock tree")
        return tally.most_common(1)[0][0] if tally else None

    changed = True
    while changed:
        changed = False
        for cell in kept:
            if cell.unit is not None:
                continue
            unit = vote([other for net in cell.outputs for other in loads[net]])
            if unit is None:
                unit = vote([other for net in cell.inputs for other in drivers[net]])
            if unit is not None:
                cell.unit = unit
                changed = True

    for cell in kept:
        if cell.unit is None:
            cell.unit = "unassigned"
    return kept


def count(level, cells):
    table = collections.defaultdict(collections.Counter)
    for cell in cells:
        table[cell.unit][cell.kind] += 1
    return table


def registers(cells, limit):
    groups = collections.Counter()
    for cell in cells:
        if cell.kind == "flops":
            groups[re.sub(r"\[\d+\]", "[]", cell.name).removesuffix("_reg")] += 1
    return groups.most_common(limit)


# ---------------------------------------------------------------- hierarchical statistics
def read_stat(path, level):
    with open(path) as handle:
        modules = {name.lstrip("\\"): data for name, data in json.load(handle)["modules"].items()}
    table = collections.defaultdict(collections.Counter)

    def walk(module, path_name):
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            if cell_type in modules:
                child = cell_type.split("$", 1)[1].split(".", 1)[1] if "$" in cell_type else cell_type
                for _ in range(number):
                    walk(cell_type, child.replace(".", "/"))
                continue
            if is_physical(cell_type) or cell_type.startswith("RM_IHPSG13_") or cell_type in UNITS:
                continue
            cell = Cell(path_name + "/", cell_type)
            unit = unit_of_path(level, path_name) or "wrappers"
            table[unit][kind_of(cell)] += number

    walk(level, "")
    return table


# ---------------------------------------------------------------- final cells by kind
def read_sizes(path):
    """Cell outlines of the kit's LEF in um2, by macro name."""
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif name and fields[:1] == ["SIZE"] and fields[2] == "BY":
                sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def final_kind(cell):
    """Kind of a final cell, or None for pads, SRAMs and blocks."""
    if cell.type.startswith("sg13g2_fill_"):
        return "fill"
    if cell.type.startswith("sg13g2_decap_"):
        return "decoupling"
    if cell.type == "sg13g2_antennanp":
        return "antenna diode"
    if cell.type in TIES:
        return "tie"
    if is_spare(cell.name, cell.type):
        return "spare"
    if is_physical(cell.type) or cell.type.startswith("RM_IHPSG13_") or cell.type in UNITS:
        return None
    cell.kind = kind_of(cell)
    return "clock tree" if in_clock_tree(cell) or CLOCK_ADDED.match(cell.name) else "logic"


# The final netlist leaves the fill cells out, so they are counted in the
# DEF, which must hold every other cell of the netlist the same number of
# times.
def final_kinds(path, components, sizes):
    level, cells = read_netlist(path)
    if level not in components:
        sys.exit(f"unit_cells: no DEF of {level} for its fill cells")
    listed = collections.Counter(cell.type for cell in cells)
    for master in sorted(set(listed) | set(components[level])):
        if not master.startswith("sg13g2_fill_") and listed[master] != components[level][master]:
            sys.exit(f"unit_cells: {path} holds {listed[master]} {master}, its DEF {components[level][master]}")
    table = {kind: [0, 0.0] for kind in FINAL_KINDS}
    for cell in cells + [Cell("", master) for master, number in components[level].items()
                         if master.startswith("sg13g2_fill_") for _ in range(number)]:
        kind = final_kind(cell)
        if kind is None:
            continue
        if cell.type not in sizes:
            sys.exit(f"unit_cells: {cell.type} is not in the kit's cell LEF")
        table[kind][0] += 1
        table[kind][1] += sizes[cell.type]
    return level, table


def print_kinds(tables):
    levels = list(tables)
    both = {kind: [sum(tables[level][kind][k] for level in levels) for k in (0, 1)] for kind in FINAL_KINDS}
    columns = {**tables, "both": both}
    print("# final cells by kind, fill from the DEF, areas from the kit's cell LEF in um2")
    print(f"{'kind':<16}" + "".join(f"{name:>14}{'um2':>13}" for name in columns))
    for kind in FINAL_KINDS + ("total",):
        cells = []
        for table in columns.values():
            count = sum(table[name][0] for name in FINAL_KINDS) if kind == "total" else table[kind][0]
            area = sum(table[name][1] for name in FINAL_KINDS) if kind == "total" else table[kind][1]
            cells.append(f"{count:>14,}{area:>13,.1f}")
        print(f"{kind:<16}" + "".join(cells))
    print()


# ---------------------------------------------------------------- output
def total(counter):
    return sum(counter[kind] for kind in KINDS)


def print_detail(source, level, table, fill, groups):
    heading = ("unit", "flops", "gates", "ties", "buf/inv", "hold", "scan", "diodes", "logic", "total")
    print(f"# {level}, from {source}")
    print(f"{heading[0]:<22}" + "".join(f"{column:>9}" for column in heading[1:]))
    order = [unit for _, unit in UNITS[level]] + ["unassigned", "clock tree"]
    sums = collections.Counter()
    for unit in dict.fromkeys(order):
        if unit not in table:
            continue
        counter = table[unit]
        sums.update(counter)
        print(f"{unit:<22}" + "".join(f"{counter[kind]:>9}" for kind in KINDS) + f"{total(counter):>9}")
    print(f"{'total':<22}" + "".join(f"{sums[kind]:>9}" for kind in KINDS) + f"{total(sums):>9}")
    if fill is not None:
        print(f"fill cells (DEF, not in any unit): {fill}")
    for name, number in groups:
        print(f"  register {name:<56}{number:>7}  {unit_of_path(level, name)}")
    print()


def plan_rows(synthesis, final):
    rows = []
    for label, keys in PLAN_ROWS:
        figures = []
        for tables in (synthesis, final):
            value = 0
            for key in keys:
                level, unit = key.split(":")
                for name, counter in tables.get(level, {}).items():
                    if unit == "*" and name not in ("clock tree", "unassigned") or name == unit:
                        value += total(counter)
            figures.append(value)
        if any(figures):
            rows.append((label, *figures))
    return rows


def print_plan(rows, estimate):
    synthesis = sum(row[1] for row in rows)
    final = sum(row[2] for row in rows)
    widths = (30, 10, 13, 13, 13)
    heading = ("Unit", "Estimate", "Synthesis", "Final", "Added in")
    second = ("", "", "", "", "layout")
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        print(" ".join(f"{text:<{width}}" for text, width in zip(cells, widths)).rstrip())

    print(rule)
    line(heading)
    line(second)
    print(rule)
    for label, first, last in rows:
        name = f"``{label}``" if label.startswith("rfbe_") else label
        line((name, "--", f"{first:,}", f"{last:,}", f"{last - first:+,}"))
    line(("Total", f"{estimate:,}", f"{synthesis:,}", f"{final:,}", f"{final - synthesis:+,}"))
    line(("Over the estimate", "", f"{synthesis - estimate:+,}", f"{final - estimate:+,}", ""))
    print(rule)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(
        description="Standard cells of each unit in flat Yosys or OpenROAD Verilog netlists")
    parser.add_argument("netlists", nargs="*", help="flat netlists, one per level, for the detailed table")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="DEF of a final netlist's layout, for its fill count")
    parser.add_argument("--stat", action="append", default=[],
                        help="Yosys 'stat -json' of the hierarchical design, counted per module instead")
    parser.add_argument("--registers", type=int, default=0, help="largest register groups to list")
    parser.add_argument("--synthesis", action="append", default=[], help="synthesized netlist of a level")
    parser.add_argument("--final", action="append", default=[], help="final netlist of a level")
    parser.add_argument("--names", nargs=2, action="append", default=[], metavar=("SYNTH", "NAMED"),
                        help="synthesized netlist of a level and the same design written with -norename")
    parser.add_argument("--estimate", type=int, default=31000, help="estimate for the whole chip")
    parser.add_argument("--kinds", action="append", default=[], help="final netlist of a level, for the table by kind")
    parser.add_argument("--lef", type=Path, default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) / CELL_LEF,
                        help="the kit's cell LEF, for the areas of the table by kind")
    args = parser.parse_args()

    names = {}
    for renamed_path, named_path in args.names:
        level, paths = read_names(renamed_path, named_path)
        names[level] = paths

    fills = {}
    components = {}
    for path in args.defs:
        design, components[design] = read_def_components(path)
        fills[design] = sum(number for name, number in components[design].items() if name.startswith("sg13g2_fill"))

    for path in args.netlists:
        level, cells = read_netlist(path)
        if level not in UNITS:
            sys.exit(f"unit_cells: no unit list for {level}")
        kept = attribute(level, cells, names.get(level))
        fill = fills.get(level)
        print_detail(path, level, count(level, kept), fill, registers(kept, args.registers))

    for path in args.stat:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        level = next(name.lstrip("\\") for name in modules if name.lstrip("\\") in UNITS)
        print_detail(path + " (hierarchical)", level, read_stat(path, level), None, [])

    if args.synthesis or args.final:
        if len(args.synthesis) != len(args.final):
            sys.exit("unit_cells: give --synthesis and --final for the same levels")
        stages = []
        for paths in (args.synthesis, args.final):
            tables = {}
            for path in paths:
                level, cells = read_netlist(path)
                tables[level] = count(level, attribute(level, cells, names.get(level)))
            stages.append(tables)
        print_plan(plan_rows(*stages), args.estimate)

    if args.kinds:
        if not args.lef.is_file():
            sys.exit(f"unit_cells: missing file {args.lef}")
        sizes = read_sizes(args.lef)
        tables = dict(final_kinds(path, components, sizes) for path in args.kinds)
        if args.synthesis:
            print()
        print_kinds(tables)


if __name__ == "__main__":
    main()
