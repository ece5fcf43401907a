#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels against floorplan and scan targets
# ============================================================================
"""Holds a level's flow settings (flow/<level>/setup.tcl) and the facts that
flow/report_floorplan.tcl wrote from its placed database to the floorplan
of the Design Specification, section 7, and to the scan rules of section 6.
Exits 1 when a check fails or cannot be made."""

import argparse
import json
import re
import sys
import tkinter

# ---------------------------------------------------------------- targets
ORIENTATIONS = {
    "rfbe_deflate": {
        "u_link0/u_macro": "R0",
        "u_link1/u_macro": "MX",
        "u_hist/u_macro": "R0",
        "u_head/u_macro": "MX",
    },
    "rfbe_chip": {
        "u_core/u_tile_writer/u_tb0/u_macro": "R0",
        "u_core/u_tile_writer/u_tb2/u_macro": "R0",
        "u_core/u_tile_writer/u_tb1/u_macro": "MX",
        "u_core/u_tile_writer/u_tb3/u_macro": "MX",
        "u_core/u_deflate": "R0",
    },
}
NORTH_EDGE = ["u_core/u_tile_writer/u_tb0/u_macro", "u_core/u_tile_writer/u_tb2/u_macro"]
SOUTH_BAND = ["u_core/u_tile_writer/u_tb1/u_macro", "u_core/u_tile_writer/u_tb3/u_macro"]
PARTITION = "u_core/u_deflate"

DIE = {"rfbe_deflate": (1900.0, 780.0), "rfbe_chip": (4977.0, 1908.0)}
CORE_CHIP = (4297.0, 1228.0)
OUTLINE_TOLERANCE = 0.01          # of each side
SOUTH_PAD_PITCH = (114.0, 126.0)  # um, about 120
SOUTH_BAND_HEIGHT = (180.0, 220.0)
FLUSH = 1.0                       # um from a core edge
MIN_CHANNEL = 40.0                # um between macros that do not abut
FLAT_UTILIZATION = (52.0, 54.0)   # percent, 53 after the clock tree and repair
CHAIN_SPREAD = 1.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 4
SYNC_FIRST_STAGE = re.compile(r"/stage1(\[|_reg|$)")

PADS_NORTH = ("test_mode vdd0 vss0 scan_en irq vdd1 vss1 rst_n clk spi_sclk vdd2 vss2 "
              "spi_cs_n spi_mosi vdd3 vss3 spi_miso").split()
PADS_SOUTH = ([f"vi_data{k}" for k in range(8)] + ["vi_clk"] + [f"vi_data{k}" for k in range(8, 15)]
              + ["iovdd0", "iovss0", "vi_data15", "vi_valid", "vi_first", "vi_ready", "so_ready",
                 "so_clk"] + [f"so_data{k}" for k in range(4)] + ["so_clk_out"]
              + [f"so_data{k}" for k in range(4, 8)] + ["so_valid", "iovdd1", "iovss1"])
PADS_SOUTH = ["pad_" + name for name in PADS_SOUTH]
PADS_NORTH = ["pad_" + name for name in PADS_NORTH]
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

WEST_PORTS = re.compile(r"^(clk|rst_n|pipe_rst_n|test_mode|scan_en|in_.*|restart|depth.*|bist_.*|scan_in.*)$")
SOUTH_PORTS = re.compile(r"^(out_.*|scan_out.*)$")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        if passed:
            print(f"PASS {name}")
        else:
            self.failures += 1
            print(f"FAIL {name}: {detail}")


def read_settings(path, kit="flow/kit.tcl"):
    # The settings derive the outline from the kit's grid and macro sizes
    interpreter = tkinter.Tcl()
    for name in (kit, path):
        with open(name) as handle:
            interpreter.eval(handle.read())

    def value(name):
        return interpreter.eval(f"set {name}")

    def words(name):
        return list(interpreter.splitlist(value(name)))

    settings = {"path": path}
    for name in ("level", "level_kind", "macro_halo", "signal_layers", "route_layers", "scan_chains"):
        settings[name] = value(name)
    for name in ("die_area", "core_area", "macros", "scan_in_pins", "scan_out_pins"):
        settings[name] = words(name)
    for name in ("pads_north", "pads_south", "pads_east", "pads_west", "partition"):
        if interpreter.eval(f"info exists {name}") == "1":
            settings[name] = words(name) if name != "partition" else value(name)
    if interpreter.eval("info exists pin_groups") == "1":
        groups = words("pin_groups")
        settings["pin_groups"] = [(list(interpreter.splitlist(groups[i])), groups[i + 1])
                                  for i in range(0, len(groups), 4)]
    return settings


def layers_between(text):
    low, high = text.split("-")
    names = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return names[names.index(low):names.index(high) + 1]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_level(checker, level, settings, facts, partition_facts):
    die, core = facts["die"], facts["core"]
    macros = {macro["name"]: macro for macro in facts["macros"]}
    planned = ORIENTATIONS[level]

    # ------------------------------------------------------------ outline
    width, height = DIE[level]
    checker.check("die outline", abs(die[2] - die[0] - width) <= width * OUTLINE_TOLERANCE
                  and abs(die[3] - die[1] - height) <= height * OUTLINE_TOLERANCE,
                  f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, plan {width:g} x {height:g}")
    if level == "rfbe_chip":
        checker.check("core outline", abs(core[2] - core[0] - CORE_CHIP[0]) <= CORE_CHIP[0] * OUTLINE_TOLERANCE
                      and abs(core[3] - core[1] - CORE_CHIP[1]) <= CORE_CHIP[1] * OUTLINE_TOLERANCE,
                      f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, plan {CORE_CHIP[0]:g} x {CORE_CHIP[1]:g}")

    # ------------------------------------------------------------ macros
    set_macros = {}
    entries = settings["macros"]
    for index in range(0, len(entries), 5):
        name, master, x, y, orientation = entries[index:index + 5]
        set_macros[name] = (master, float(x), float(y), orientation)
    for name, orientation in planned.items():
        setting = set_macros.get(name)
        checker.check(f"setting orientation {name}", setting is not None and setting[3] == orientation,
                      f"{setting[3] if setting else 'not set'} in {settings['path']}, plan {orientation}")
        macro = macros.get(name)
        checker.check(f"placed orientation {name}", macro is not None and macro["orientation"] == orientation,
                      f"{macro['orientation'] if macro else 'missing'} in the database, plan {orientation}")
        if macro is None:
            continue
        box = macro["box"]
        checker.check(f"macro inside core {name}", box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                      and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3, f"box {box}, core {core}")
        checker.check(f"macro fixed {name}", macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])
        if setting is not None:
            checker.check(f"macro where set {name}", abs(box[0] - setting[1]) < 1e-3 and abs(box[1] - setting[2]) < 1e-3,
                          f"at {box[0]} {box[1]}, set {setting[1]} {setting[2]}")
    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = macros[names[first]]["box"], macros[names[second]]["box"]
            distance = gap(a, b)
            checker.check(f"channel {names[first]} {names[second]}", not overlap(a, b)
                          and (distance == 0.0 or distance >= MIN_CHANNEL),
                          f"{distance:.2f} um apart, at least {MIN_CHANNEL:g} or abutting")

    # ------------------------------------------------------------ keep-outs
    halo = float(settings["macro_halo"])
    checker.check("macro keep-out set", halo >= 10.0, f"macro_halo {halo:g} um")
    # Every macro has a hard blockage over its keep-out, clipped to the core.
    # Before legalization cells still overlap it, so only a legal placement is
    # held to an empty keep-out.
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        want = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        covered = any(all(abs(a - b) < 0.01 for a, b in zip(blockage, want)) for blockage in facts["blockages"])
        checker.check(f"keep-out blockage {name}", covered, f"no blockage over {want}")
    if not facts["stage"].startswith(("2_", "3_1")):
        for name, count in sorted(facts["halo_cells"].items()):
            checker.check(f"keep-out clear {name}", count == 0,
                          f"{count} cells inside the keep-out, closest {facts['halo_closest_um'][name]:.2f} um from the macro")

    # ------------------------------------------------------------ placement plan
    if level == "rfbe_deflate":
        for low, high in (("u_link1/u_macro", "u_link0/u_macro"), ("u_head/u_macro", "u_hist/u_macro")):
            if low in macros and high in macros:
                a, b = macros[low]["box"], macros[high]["box"]
                checker.check(f"facing {low} {high}", a[3] < b[1] and a[0] < b[2] and b[0] < a[2],
                              "the MX macro must lie below the R0 macro it faces")
        for group, edge in settings.get("pin_groups", []):
            checker.check(f"pin group side {' '.join(group)}",
                          edge == ("bottom" if any(SOUTH_PORTS.match(p.rstrip('*')) for p in group) else "left"),
                          f"set on {edge}")
        for pin in facts["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                checker.check(f"supply pin layer {pin['name']}", pin["layer"] == "TopMetal1", pin["layer"])
                continue
            box = pin["box"]
            base = pin["name"].split("[")[0]
            if WEST_PORTS.match(base):
                checker.check(f"pin west {pin['name']}", box[0] <= die[0] + 1e-3, f"box {box}")
            elif SOUTH_PORTS.match(base):
                checker.check(f"pin south-east {pin['name']}", box[1] <= die[1] + 1e-3
                              and box[0] >= (die[0] + die[2]) / 2, f"box {box}")
            else:
                checker.check(f"pin side {pin['name']}", False, "port of no group")
            checker.check(f"pin layer {pin['name']}", pin["layer"] in SIGNAL_LAYERS, pin["layer"])
    else:
        for name in NORTH_EDGE:
            if name in macros:
                checker.check(f"north edge {name}", abs(macros[name]["box"][3] - core[3]) <= FLUSH,
                              f"top at {macros[name]['box'][3]}, core top {core[3]}")
        for name in SOUTH_BAND:
            if name in macros:
                band = macros[name]["box"][1] - core[1]
                checker.check(f"south band {name}", SOUTH_BAND_HEIGHT[0] <= band <= SOUTH_BAND_HEIGHT[1],
                              f"{band:.2f} um above the core's south edge")
        if PARTITION in macros:
            box = macros[PARTITION]["box"]
            checker.check("partition north-east", abs(box[2] - core[2]) <= FLUSH and abs(box[3] - core[3]) <= FLUSH,
                          f"box {box}, core {core}")

    # ------------------------------------------------------------ routing layers
    checker.check("signal layers", layers_between(settings["signal_layers"]) == SIGNAL_LAYERS,
                  settings["signal_layers"])
    checker.check("routing layers", set(layers_between(settings["route_layers"])) <= set(SIGNAL_LAYERS)
                  and facts["route_layers"] == settings["route_layers"],
                  f"{settings['route_layers']} set, {facts['route_layers']} in the run")
    if "wire_paths_by_layer" not in facts:
        raise SystemExit(f"check_floorplan: no wire_paths_by_layer in the {level} report")
    above = {layer: count for layer, count in facts["wire_paths_by_layer"].items() if layer not in SIGNAL_LAYERS}
    checker.check("signal wires on Metal1 to Metal5", not above, f"wire paths on {above}")

    # ------------------------------------------------------------ pad ring
    if level == "rfbe_chip":
        pads = facts["pads"]
        inside = [pad["name"] for pad in pads if pad["box"][0] < die[0] or pad["box"][1] < die[1]
                  or pad["box"][2] > die[2] or pad["box"][3] > die[3]]
        checker.check("pad ring inside die", not inside, f"outside: {' '.join(inside[:5])}")
        clash = [pad["name"] for pad in pads if overlap(pad["box"], core)]
        checker.check("pad ring clear of core", not clash, f"over the core: {' '.join(clash[:5])}")
        corners = [pad for pad in pads if pad["master"] == "sg13g2_Corner"]
        checker.check("corner cells", len(corners) == 4, f"{len(corners)} corners")
        io_cells = [pad for pad in pads if pad["master"].startswith("sg13g2_IOPad")]
        bonds = [pad for pad in pads if pad["type"].startswith("COVER")]
        checker.check("bond pads", len(bonds) == len(io_cells) and len(io_cells) > 0,
                      f"{len(bonds)} bond pads for {len(io_cells)} I/O cells")
        for edge, plan, key in (("north", PADS_NORTH, "pads_north"), ("south", PADS_SOUTH, "pads_south")):
            checker.check(f"pad order setting {edge}", settings.get(key) == plan, f"{settings.get(key)}")
            row = [pad for pad in io_cells if pad["name"] in plan]
            row.sort(key=lambda pad: pad["box"][0])
            checker.check(f"pad order placed {edge}", [pad["name"] for pad in row] == plan,
                          " ".join(pad["name"] for pad in row))
            if edge == "south" and len(row) > 1:
                steps = [b["box"][0] - a["box"][0] for a, b in zip(row, row[1:])]
                print(f"INFO south pad pitch {min(steps):.1f} to {max(steps):.1f} um")
                checker.check("south pad pitch", SOUTH_PAD_PITCH[0] <= min(steps) and max(steps) <= SOUTH_PAD_PITCH[1],
                              f"{min(steps):.1f} to {max(steps):.1f} um, plan about 118")
        for pad in io_cells:
            if pad["master"] not in SUPPLY_PADS:
                continue
            nearest = min((gap(pad["box"], other["box"]) for other in io_cells if other is not pad), default=1e9)
            checker.check(f"supply pad spaced {pad['name']}", nearest > 0.0,
                          "abuts another pad: an I/O filler must sit between them")

    # ------------------------------------------------------------ scan
    checker.check("scan chain setting", int(settings["scan_chains"]) == SCAN_CHAINS, settings["scan_chains"])
    chains = facts["chains"]
    checker.check("scan chains traced", len(chains) == SCAN_CHAINS, f"{len(chains)} chains")
    for chain in chains:
        k = chain["index"]
        checker.check(f"scan chain {k} whole", chain["error"] == "", chain["error"])
        if level == "rfbe_chip":
            ends_in = chain["input"] == f"pad_vi_data{k}/p2c"
            ends_out = re.fullmatch(rf"u_core/u_scan_out_mux{k}(/.*)?/A1", chain["output"]) is not None
            checker.check(f"scan chain {k} passes partition", chain["last"] == f"{PARTITION}/scan_out[{k}]",
                          f"last element {chain['last']}")
        else:
            ends_in = chain["input"] == f"scan_in[{k}]"
            ends_out = chain["output"] == f"scan_out[{k}]"
        checker.check(f"scan chain {k} ends", ends_in and ends_out, f"{chain['input']} -> {chain['output']}")
        checker.check(f"scan chain {k} last stage", not SYNC_FIRST_STAGE.search(chain["last"]),
                      f"ends on synchronizer stage {chain['last']}")
    lengths = [chain["length"] for chain in chains]
    if lengths:
        checker.check("scan chain lengths", min(lengths) > 0 and max(lengths) <= CHAIN_SPREAD * min(lengths),
                      f"lengths {lengths}")
    checker.check("scan cells chained", facts["scan_cells_chained"] == facts["scan_cells"],
                  f"{facts['scan_cells_chained']} of {facts['scan_cells']}")

    # ------------------------------------------------------------ supplies
    checker.check("supply pins connected", facts["open_supply_pins"] == 0, f"{facts['open_supply_pins']} open")

    # ------------------------------------------------------------ utilization
    core_area = area(core)
    if level == "rfbe_chip":
        if partition_facts is None:
            checker.check("flat utilization", False, "no partition report to count its cells")
        else:
            top_macros = sum(area(m["box"]) for m in facts["macros"] if m["name"] != PARTITION)
            inner_macros = sum(area(m["box"]) for m in partition_facts["macros"])
            used = facts["cell_area_um2"] + partition_facts["cell_area_um2"] + top_macros + inner_macros
            flat = 100.0 * used / core_area
            print(f"INFO flat utilization {flat:.1f} % ({used / 1e6:.3f} of {core_area / 1e6:.3f} mm2)")
            checker.check("flat utilization", FLAT_UTILIZATION[0] <= flat <= FLAT_UTILIZATION[1],
                          f"{flat:.1f} %, plan about 53 %")
    else:
        level_use = 100.0 * (facts["cell_area_um2"] + sum(area(m["box"]) for m in facts["macros"])) / core_area
        print(f"INFO level utilization {level_use:.1f} %")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ORIENTATIONS))
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--settings", help="default flow/LEVEL/setup.tcl")
    parser.add_argument("--report", help="default build/LEVEL/reports/STAGE_floorplan.json")
    parser.add_argument("--partition-report", help="default build/rfbe_deflate/reports/STAGE_floorplan.json")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings or f"flow/{args.level}/setup.tcl")
        with open(args.report or f"build/{args.level}/reports/{args.stage}_floorplan.json") as handle:
            facts = json.load(handle)
        partition_facts = None
        if args.level == "rfbe_chip":
            with open(args.partition_report or f"build/rfbe_deflate/reports/{args.stage}_floorplan.json") as handle:
                partition_facts = json.load(handle)
        checker.check("settings level", settings["level"] == args.level == facts["level"],
                      f"{settings['level']} settings, {facts['level']} report")
        check_level(checker, args.level, settings, facts, partition_facts)
    except (OSError, KeyError, ValueError, IndexError, tkinter.TclError) as error:
        checker.check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"{'FAILED' if checker.failures else 'PASSED'}: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
