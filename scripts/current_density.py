#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply grid currents against the kit's limits
# ============================================================================
"""Holds every wire segment and via of the supply grid, as the sign-off IR
analysis wrote them to NET.current.csv, to DCCURRENTDENSITY of the kit's
technology LEF. A wire may carry the figure (mA/um) times its drawn width,
and a via the figure times its cuts. Widths and cuts come from the routed
database of the same level. Each supply pad's current is held to the metal
that carries it into the core ring: the pad's own pin where the joint lands,
and the joint's wires across the pad's inner edge, each at its width times
its layer's figure. Exits 1 on any excess, missing file or line that cannot
be read."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
EPSILON = 1e-4
VIA_REACH = 5.0
TIMEOUT = 1800
LISTED = 20

# ---------------------------------------------------------------- database
DUMP = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_SHAPES) w]
proc box {rect} {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "missing $name"
    continue
  }

  # wires and vias
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        puts $out "wire $name [[$shape getTechLayer] getName] [box $shape]"
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      # The via's boxes are relative to its origin, which lies where its
      # outline's corner does
      set boxes [$via getBoxes]
      set dx [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap part $boxes {$part xMin}]]}]
      set dy [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap part $boxes {$part yMin}]]}]
      set cuts 0
      foreach part $boxes {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $out "wire $name [$layer getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}]\
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]"
        }
      }
      puts $out "via $name $cut_layer $cuts [box $shape]"
    }
  }

  # block pins and instance pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        puts $out "port $name [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      puts $out "pin $name [$layer getName] [box $rect]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    puts $out "pad [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $::env(DENSITY_NETS)} {
        continue
      }
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        puts $out "padpin [$inst getName] [$net getName] [$layer getName] [box $rect]"
      }
    }
  }
}
puts $out "end"
close $out
"""

BOX = r"(-?\d+) (-?\d+) (-?\d+) (-?\d+)"
SHAPE = re.compile(rf"^(?:(dbu) (\d+)|(missing) (\S+)|(wire|port|pin) (\S+) (\S+) {BOX}"
                   rf"|(via) (\S+) (\S+) (\d+) {BOX}|(pad) (\S+) (\S+) {BOX}|(padpin) (\S+) (\S+) (\S+) {BOX}|(end))$")


def write_shapes(odb, nets, path, failures):
    script = path.with_suffix(".tcl")
    script.write_text(DUMP)
    log = path.with_suffix(".log")
    environment = {**os.environ, "DENSITY_ODB": str(odb), "DENSITY_SHAPES": str(path), "DENSITY_NETS": " ".join(nets)}
    try:
        with open(log, "w") as handle:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        failures.append("openroad is not on the path")
        return
    except subprocess.TimeoutExpired:
        failures.append(f"{odb}: openroad ran past {TIMEOUT} s")
        return
    if done.returncode != 0:
        failures.append(f"{odb}: openroad ended with {done.returncode}, see {log}")


class Index:
    """Rectangles in um with an item each, found by point through a coarse grid."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for i in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for j in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                self.cells[i, j].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.cells.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
                if inside(box, x, y)]

    def over(self, x0, y0, x1, y1):
        found = {}
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                for box, item in self.cells.get((i, j), []):
                    if box[0] - EPSILON <= x1 and x0 <= box[2] + EPSILON and box[1] - EPSILON <= y1 and y0 <= box[3] + EPSILON:
                        found[id(box)] = (box, item)
        return list(found.values())


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def read_shapes(path, failures):
    if not path.is_file():
        failures.append(f"missing file {path}")
        return None
    metal, vias = defaultdict(Index), defaultdict(Index)
    ports, pads, pad_pins, wires = defaultdict(list), [], defaultdict(list), defaultdict(list)
    scale, count, ended = None, 0, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SHAPE.match(line)
        if not match or (scale is None and not match.group(1)):
            failures.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        kind = line.split()[0]
        if kind == "dbu":
            scale = 1.0 / int(match.group(2))
        elif kind == "missing":
            failures.append(f"{path}: no net {match.group(4)} in the database")
        elif kind in ("wire", "port", "pin"):
            net, layer = match.group(6, 7)
            box = [int(value) * scale for value in match.group(8, 9, 10, 11)]
            metal[net, layer].add(box, None)
            if kind == "port":
                ports[net].append(box)
            elif kind == "wire":
                wires[net].append((layer, box))
        elif kind == "via":
            net, layer, cuts = match.group(13), match.group(14), int(match.group(15))
            box = [int(value) * scale for value in match.group(16, 17, 18, 19)]
            count += 1
            vias[net, layer].add(box, (count, cuts, box))
        elif kind == "pad":
            pads.append((match.group(21), match.group(22), [int(value) * scale for value in match.group(23, 24, 25, 26)]))
        elif kind == "padpin":
            pad_pins[match.group(28), match.group(29)].append(
                (match.group(30), [int(value) * scale for value in match.group(31, 32, 33, 34)]))
        else:
            ended = True
    if not ended:
        failures.append(f"{path}: no 'end' line")
        return None
    return {"metal": metal, "vias": vias, "ports": ports, "pads": pads, "pad_pins": pad_pins, "wires": wires}


# ---------------------------------------------------------------- limits
# The kit's LEF gives the cut layers' figures per cut, as the SG13G2 Process
# Specification does in section 2.15, not per square um as LEF defines them.
def read_limits(path, failures):
    """Routing and cut layers in stack order, as (name, kind, mA per um or per cut)."""
    layers, name = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if match := re.match(r"^LAYER\s+(\S+)$", text):
            name, kind, limit = match.group(1), None, None
        elif name is None:
            continue
        elif match := re.match(r"^TYPE\s+(\S+)\s*;$", text):
            kind = match.group(1)
        elif text.startswith("DCCURRENTDENSITY"):
            match = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;$", text)
            if match:
                limit = float(match.group(1))
            else:
                failures.append(f"{path}:{number}: unparsed line '{text}'")
        elif text == f"END {name}":
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind, limit))
            name = None
    if not layers:
        failures.append(f"{path}: no routing or cut layer")
    return layers


# ---------------------------------------------------------------- segments
def wire_width(index, x0, y0, x1, y1):
    """Narrowest cross-section along the segment's main axis. Where shapes
    abut or cross, the widest at each point counts."""
    along = 0 if abs(x1 - x0) >= abs(y1 - y0) else 1
    start, end = sorted((x0, x1) if along == 0 else (y0, y1))
    shapes = [box for box, _ in index.over(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if end - start <= EPSILON:
        return min((min(box[2] - box[0], box[3] - box[1]) for box in shapes), default=None)
    edges = sorted({start, end} | {edge for box in shapes for edge in (box[along], box[along + 2]) if start < edge < end})
    width = math.inf
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        covering = [box[3 - along] - box[1 - along] for box in shapes
                    if box[along] - EPSILON <= middle <= box[along + 2] + EPSILON]
        if not covering:
            return None
        width = min(width, max(covering))
    return width


# The solver puts a via's nodes on its own grid, up to a few um outside the
# drawn via, so the via nearest to the middle of the two nodes is taken.
def via_at(index, x0, y0, x1, y1):
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = index.over(min(x0, x1) - VIA_REACH, min(y0, y1) - VIA_REACH, max(x0, x1) + VIA_REACH, max(y0, y1) + VIA_REACH)
    if not found:
        return None

    def distance(box):
        return math.hypot(max(box[0] - middle[0], 0, middle[0] - box[2]), max(box[1] - middle[1], 0, middle[1] - box[3]))
    return min(found, key=lambda entry: distance(entry[0]))[1]


def read_currents(path, net, shapes, layers, failures):
    """Wire segments and vias with their current (mA), limit (mA), size and place."""
    order = {name: position for position, (name, _, _) in enumerate(layers)}
    limits = {name: limit for name, _, limit in layers}
    items, via_current, via_rows, rows = [], defaultdict(float), {}, []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            failures.append(f"{path}:1: header {header} is not {HEADER}")
            return [], []
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7 or row[0] not in order or row[3] not in order:
                    raise ValueError
                x0, y0, x1, y1, amperes = (float(row[k]) for k in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except ValueError:
                failures.append(f"{path}:{number}: unparsed line '{','.join(row)}'")
                continue
            milliamperes = abs(amperes) * 1e3
            rows.append((row[0], x0, y0, row[3], x1, y1, milliamperes))
            place = f"({x0:g}, {y0:g})-({x1:g}, {y1:g})"
            if row[0] == row[3]:
                width = wire_width(shapes["metal"][net, row[0]], x0, y0, x1, y1)
                if width is None:
                    failures.append(f"{path}:{number}: no {row[0]} shape of {net} holds {place}")
                elif limits[row[0]] is None:
                    failures.append(f"{path}:{number}: {row[0]} has no DCCURRENTDENSITY")
                else:
                    items.append((row[0], milliamperes, limits[row[0]] * width, f"{width:.3f} um", place))
                continue
            low, high = sorted((row[0], row[3]), key=order.get)
            cuts = [name for name, kind, _ in layers[order[low] + 1:order[high]] if kind == "CUT"]
            if order[high] - order[low] != 2 or len(cuts) != 1:
                failures.append(f"{path}:{number}: {low} and {high} are not neighbouring metals")
                continue
            via = via_at(shapes["vias"][net, cuts[0]], x0, y0, x1, y1)
            if via is None:
                failures.append(f"{path}:{number}: no {cuts[0]} via of {net} at {place}")
                continue
            via_current[via[0]] += milliamperes
            via_rows[via[0]] = (cuts[0], via, place)

    # A via that the solver split into several resistors carries their sum
    for key, (layer, via, place) in via_rows.items():
        if limits[layer] is None:
            failures.append(f"{layer} has no DCCURRENTDENSITY")
            continue
        items.append((layer, via_current[key], limits[layer] * via[1], f"{via[1]} cuts", place))
    if not rows:
        failures.append(f"{path}: no segment")
    return items, rows


# ---------------------------------------------------------------- pads
def overlap(low0, high0, low1, high1):
    return max(0.0, min(high0, high1) - max(low0, low1))


def pad_joint(net, instance, box, joined, shapes, limits):
    """Limits (mA) of the pad's own pin and of the wires that cross its inner
    edge, the side facing away from the bond pad, with what they are made of."""
    bond = joined[0]
    # inner edge: x = value (along = 1) or y = value (along = 0)
    if bond[1] >= box[3] - EPSILON:
        along, edge = 0, box[1]
    elif bond[3] <= box[1] + EPSILON:
        along, edge = 0, box[3]
    elif bond[0] >= box[2] - EPSILON:
        along, edge = 1, box[0]
    else:
        along, edge = 1, box[2]
    low, high = box[along], box[along + 2]
    crossing = [(layer, wire) for layer, wire in shapes["wires"][net]
                if wire[1 - along] < edge - EPSILON and edge + EPSILON < wire[3 - along]
                and overlap(wire[along], wire[along + 2], low, high) > EPSILON]
    joint, parts = 0.0, []
    for layer, wire in crossing:
        width = overlap(wire[along], wire[along + 2], low, high)
        joint += width * (limits.get(layer) or 0.0)
        parts.append(f"{layer} {width:g}")
    pin, pin_parts = 0.0, []
    layers = {layer for layer, _ in crossing}
    for layer in sorted(layers):
        touched = [shape for shape_layer, shape in shapes["pad_pins"][instance, net] if shape_layer == layer
                   and any(wire_layer == layer and overlap(wire[0], wire[2], shape[0], shape[2]) > EPSILON
                           and overlap(wire[1], wire[3], shape[1], shape[3]) > -EPSILON
                           for wire_layer, wire in crossing)]
        if touched:
            width = max(overlap(shape[along], shape[along + 2], low, high) for shape in touched)
            pin += width * (limits.get(layer) or 0.0)
            pin_parts.append(f"{layer} {width:g}")
    return pin, joint, " + ".join(pin_parts) or "none", " + ".join(parts) or "none"


def pad_currents(net, shapes, rows, limits):
    """Current crossing the outline of each supply pad and the block pin on it,
    in mA, with the limits of its pin and of its joint to the ring."""
    found = []
    for instance, master, box in shapes["pads"]:
        # The block pin lies on the bond pad, which abuts the pad cell
        joined = [port for port in shapes["ports"][net] if port[0] <= box[2] and box[0] <= port[2]
                  and port[1] <= box[3] and box[1] <= port[3]]
        if not joined:
            continue
        region = [min([box[0]] + [port[0] for port in joined]), min([box[1]] + [port[1] for port in joined]),
                  max([box[2]] + [port[2] for port in joined]), max([box[3]] + [port[3] for port in joined])]
        crossing = [row[6] for row in rows if inside(region, row[1], row[2]) != inside(region, row[4], row[5])]
        pin, joint, pin_parts, joint_parts = pad_joint(net, instance, box, joined, shapes, limits)
        found.append((instance, master, net, sum(crossing), len(crossing), pin, joint, pin_parts, joint_parts))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("ir", type=Path, help="folder with NET.current.csv, for example build/signoff/rfbe_chip/ir")
    parser.add_argument("--odb", type=Path, help="routed database that the analysis read")
    parser.add_argument("--shapes", type=Path, help="shapes written before, read instead of the database")
    parser.add_argument("--tech-lef", type=Path, default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) / TECH_LEF)
    parser.add_argument("--out", type=Path, default=Path("build/own/current_density"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # ---------------------------------------------------------------- inputs
    files = sorted(args.ir.glob("*.current.csv"))
    nets = [path.name[:-len(".current.csv")] for path in files]
    if not files:
        failures.append(f"missing file {args.ir}/NET.current.csv")
    layers = read_limits(args.tech_lef, failures) if args.tech_lef.is_file() else []
    if not args.tech_lef.is_file():
        failures.append(f"missing file {args.tech_lef}")
    shapes_path = args.shapes or args.out / "shapes.txt"
    if not args.shapes:
        shapes_path.unlink(missing_ok=True)
        if args.odb is None or not args.odb.is_file():
            failures.append(f"missing file {args.odb or 'database (--odb)'}")
        elif nets:
            write_shapes(args.odb, nets, shapes_path, failures)
    shapes = read_shapes(shapes_path, failures) if nets else None

    # ---------------------------------------------------------------- judgement
    items, pads = [], []
    if shapes and layers:
        for path, net in zip(files, nets):
            found, rows = read_currents(path, net, shapes, layers, failures)
            items += [(net,) + item for item in found]
            pads += pad_currents(net, shapes, rows, {name: limit for name, _, limit in layers})
    excess = sorted((item for item in items if item[2] > item[3]), key=lambda item: item[3] - item[2])

    # ---------------------------------------------------------------- report
    source = f"database {args.odb}" if not args.shapes else f"shapes {args.shapes}"
    lines = [f"Supply current density from {args.ir} ({' '.join(nets) or 'no net'}), widths from {source}",
             f"Limits: DCCURRENTDENSITY AVERAGE of {args.tech_lef}", "",
             f"{'layer':10}{'items':>9}{'worst mA':>11}{'limit mA':>11}{'of limit':>10}  {'size':>10}  net  place"]
    for name, _, _ in layers:
        own = [item for item in items if item[1] == name]
        if own:
            net, _, current, limit, size, place = max(own, key=lambda item: item[2] / item[3] if item[3] else math.inf)
            share = f"{100 * current / limit:.1f}%" if limit else "-"
            lines.append(f"{name:10}{len(own):>9}{current:>11.4f}{limit:>11.4f}{share:>10}  {size:>10}  {net}  {place}")
    if pads:
        lines += ["", "Supply pads: current crossing the outline of the pad cell and its bond pad, against",
                  "the pad's pin and the joint's wires across its inner edge (width um times the layer's figure)",
                  f"{'pad':14}{'cell':18}{'net':6}{'mA':>9}{'segments':>10}{'pin mA':>10}{'joint mA':>10}"
                  f"{'of limit':>10}  pin, joint"]
        for instance, master, net, current, count, pin, joint, pin_parts, joint_parts in pads:
            limit = min(pin, joint)
            share = f"{100 * current / limit:.1f}%" if limit > 0 else "-"
            lines.append(f"{instance:14}{master:18}{net:6}{current:>9.3f}{count:>10}{pin:>10.1f}{joint:>10.1f}"
                         f"{share:>10}  {pin_parts}, {joint_parts}")
            if count == 0:
                failures.append(f"{instance}: no segment of {net} crosses its outline")
            if joint <= 0:
                failures.append(f"{instance}: no wire of {net} crosses its inner edge to the ring")
            elif pin <= 0:
                failures.append(f"{instance}: the joint to the ring meets no {net} pin of the pad")
            elif current > limit:
                failures.append(f"{instance}: {current:.3f} mA over its limit of {limit:.3f} mA")
        total = sum(pad[3] for pad in pads)
        for net in sorted({pad[2] for pad in pads}):
            own = [pad for pad in pads if pad[2] == net]
            shares = ", ".join(f"{pad[0]} {100 * pad[3] / max(sum(item[3] for item in own), EPSILON):.1f}%"
                               for pad in own)
            lines.append(f"shares of {net}: {shares}")
        if total <= 0:
            failures.append("the supply pads carry no current")
    for net, layer, current, limit, size, place in excess[:LISTED]:
        failures.append(f"{layer} of {net} at {place}: {current:.4f} mA over {limit:.4f} mA ({size})")
    if len(excess) > LISTED:
        failures.append(f"and {len(excess) - LISTED} more items over their limit")
    lines.append("")
    lines += [f"FAIL {item}" for item in failures[:200]]
    if len(failures) > 200:
        lines.append(f"FAIL and {len(failures) - 200} more")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"current density: {verdict}")
    print("\n".join(lines))
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
