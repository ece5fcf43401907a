#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare cell groups and tie cells of one level
# ============================================================================
"""Checks the spare cell groups of one level's database: every group holds
each of the nine kinds once, no spare output drives a pin, every spare input
but the flip-flops' clocks is held by a tie cell, the spare cells make up 0.5% to 2% of the level's
standard cells, and every standard cell lies within 150 um (Manhattan, cell
centre to the centre of the group's nearest cell) of a group. Writes the report and the list of spare
cells. Exits 1 on a broken rule, a missing file, a failed or timed-out
session or a line that cannot be read."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PARTITION = "rfbe_deflate"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
RING = ("PAD", "COVER")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_1",
    "dff": "sg13g2_dfrbpq_1",
}
SPARE_PREFIX = re.compile(r"^spare_g\d")
SPARE_NAME = re.compile(rf"^spare_g(\d{{3,4}})_({'|'.join(KINDS)})$")
REACH_UM = 150.0
SHARE_PCT = (0.5, 2.0)
PLACED = ("PLACED", "FIRM", "LOCKED")
ORIENTS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
LIST_HEADER = ["instance", "cell", "x_um", "y_um", "orientation"]
LISTED = 50
TIMEOUT = 900

# ---------------------------------------------------------------- database
# Fill and decap instances are counted by master only, as the chip holds
# several hundred thousand of them. Pins are written for spare and tie cells,
# with each net's drivers found once, since one tie net can hold thousands
# of spare inputs.
DUMP = r"""
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set out [open $::env(SPARES_FACTS) w]
puts $out "design [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [$inst getMaster]
}
dict for {master count} $masters {
  puts $out "master [$master getName] [$master getType] $count"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [$inst getOrient] [$inst getPlacementStatus]"
  if {![string match spare_g* [$inst getName]] && [$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }

  # signal pins, the other pins on each net and the net's driver
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "$pin - 0 -"
      continue
    }
    if {![info exists drivers($net)]} {
      set drivers($net) {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers($net) $other [[[$other getInst] getMaster] getName]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          lappend drivers($net) $port port
        }
      }
    }
    set driver -
    foreach {source name} $drivers($net) {
      if {$source ne $iterm && $driver eq "-"} {
        set driver $name
      }
    }
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $out "$pin [$net getName] $others $driver"
  }
}
puts $out "end"
close $out
"""

FACTS = {
    "design": re.compile(r"^design (\S+)$"),
    "dbu": re.compile(r"^dbu (\d+)$"),
    "master": re.compile(r"^master (\S+) (\S+) (\d+)$"),
    "inst": re.compile(r"^inst (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90)"
                       r" (NONE|UNPLACED|SUGGESTED|PLACED|LOCKED|FIRM|COVER)$"),
    "pin": re.compile(r"^pin (\S+) (\S+) (INPUT|OUTPUT|INOUT) (\S+) (\d+) (\S+)$"),
    "end": re.compile(r"^end$"),
}


def write_facts(odb, facts, failures):
    script = facts.with_suffix(".tcl")
    script.write_text(DUMP)
    log = facts.with_suffix(".log")
    environment = {**os.environ, "SPARES_ODB": str(odb), "SPARES_FACTS": str(facts)}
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


def read_facts(path, failures):
    if not path.is_file():
        failures.append(f"missing file {path}")
        return None
    facts = {"masters": {}, "insts": {}, "pins": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = FACTS[key].match(line) if key in FACTS else None
        if not match:
            failures.append(f"{path}:{number}: unparsed line '{line}'")
        elif key in ("design", "end"):
            facts[key] = match.group(1) if key == "design" else True
        elif key == "dbu":
            facts["dbu"] = int(match.group(1))
        elif key == "master":
            name, kind, count = match.groups()
            facts["masters"][name] = (kind, int(count))
        elif key == "inst":
            name, master, *box, orient, status = match.groups()
            if name in facts["insts"]:
                failures.append(f"{path}:{number}: instance {name} given twice")
            facts["insts"][name] = (master, [int(value) for value in box], orient, status)
        else:
            inst, pin, direction, net, others, driver = match.groups()
            facts["pins"].append((inst, pin, direction, net, int(others), driver))
    missing = [key for key in ("design", "dbu", "end") if key not in facts]
    for key in missing:
        failures.append(f"{path}: no '{key}' line")
    if missing:
        return None
    for master, _, _, _ in facts["insts"].values():
        if master not in facts["masters"]:
            failures.append(f"{path}: instances of {master}, which has no master line")
            return None
    for inst, pin, _, _, _, _ in facts["pins"]:
        if inst not in facts["insts"]:
            failures.append(f"{path}: pin {inst}/{pin} of no instance line")
            return None
    return facts


# ---------------------------------------------------------------- classes
def classify(facts, failures):
    """Master names by group: counted standard cells, and the fill and decap
    cells, pad-ring cells, SRAMs and partition blocks left out."""
    level = facts["design"]
    groups = defaultdict(set)
    for name, (kind, _) in facts["masters"].items():
        if name in SRAMS:
            groups["SRAMs"].add(name)
        elif name == PARTITION and level != PARTITION:
            groups["partition blocks"].add(name)
        elif kind == "CORE_SPACER":
            groups["fill and decap cells (CORE SPACER)"].add(name)
        elif kind.startswith(RING):
            groups["pad-ring cells (PAD, COVER)"].add(name)
        elif kind.startswith("CORE"):
            groups["counted"].add(name)
        else:
            failures.append(f"{level}: master {name} of class {kind} is neither a standard cell, an SRAM nor a pad")
    return groups


# ---------------------------------------------------------------- spares
def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# The skid buffers hold registers named spare_valid and spare_data, and the
# tie cells that hold the spare inputs may share the spare prefix, so a cell
# is taken for a spare by its group prefix and its master.
def is_spare(name, master):
    return SPARE_PREFIX.match(name) is not None and master not in TIES


def spare_groups(facts, failures):
    """Spare cells by group index, each as {kind: instance}."""
    groups = defaultdict(dict)
    spellings = defaultdict(set)
    for name, (master, _, _, _) in facts["insts"].items():
        if not is_spare(name, master):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"{name}: not a spare name spare_g<NNN>_<{'|'.join(KINDS)}>")
            continue
        index, kind = match.groups()
        if master != KINDS[kind]:
            failures.append(f"{name} is a {master}, not a {KINDS[kind]}")
        spellings[int(index)].add(index)
        groups[index][kind] = name
    for number, written in sorted(spellings.items()):
        if len(written) > 1:
            failures.append(f"group {number} is written as {' and '.join(sorted(written))}")
    for index, members in sorted(groups.items()):
        lacking = [kind for kind in KINDS if kind not in members]
        if lacking:
            failures.append(f"group {index} lacks {' '.join(lacking)}")
    return groups


# The flip-flops' clock pins hang on the ungated clock, so that a change
# needs no clock wiring, and only have to be driven.
def spare_pins(facts, spares, failures):
    """Outputs must be open and inputs held by a tie cell."""
    seen = Counter()
    for inst, pin, direction, net, others, driver in facts["pins"]:
        if inst not in spares:
            continue
        seen[inst] += 1
        clock = pin == "CLK" and inst.endswith("_dff")
        if direction == "OUTPUT" and others:
            failures.append(f"{inst}/{pin} drives {others} pins on net {net}")
        elif direction == "INPUT" and clock and driver == "-":
            failures.append(f"{inst}/{pin} is on no driven net (net {net})")
        elif direction == "INPUT" and not clock and driver not in TIES:
            failures.append(f"{inst}/{pin} is not held by a tie cell (net {net}, driver {driver})")
        elif direction == "INOUT":
            failures.append(f"{inst}/{pin} is an inout pin")
    unlisted = sorted(inst for inst in spares if not seen[inst])
    if unlisted:
        failures.append(f"{len(unlisted)} spare cells without pin lines, first {unlisted[0]}")


def tie_fanout(facts):
    """Tie cells by master, and the largest fanout with its cell."""
    ties = Counter()
    worst = (-1, "none")
    for name, (master, _, _, _) in facts["insts"].items():
        if master in TIES:
            ties[master] += 1
    for inst, pin, direction, net, others, _ in facts["pins"]:
        if direction == "OUTPUT" and facts["insts"][inst][0] in TIES and others > worst[0]:
            worst = (others, inst)
    return ties, worst


def nearest(point, tiles, size, bounds):
    """Nearest spare cell centre by Manhattan distance, searched ring by ring
    of tiles: past ring r every centre lies more than r tiles away."""
    column, row = int(point[0] // size), int(point[1] // size)
    last = max(column - bounds[0], bounds[1] - column, row - bounds[2], bounds[3] - row)
    best = (float("inf"), None)
    for ring in range(last + 1):
        for x in range(column - ring, column + ring + 1):
            step = 1 if abs(x - column) == ring else 2 * ring
            for y in range(row - ring, row + ring + 1, max(step, 1)):
                for index, (gx, gy) in tiles.get((x, y), ()):
                    distance = abs(gx - point[0]) + abs(gy - point[1])
                    if distance < best[0]:
                        best = (distance, index)
        if best[0] <= ring * size:
            break
    return best


def reach(facts, counted, groups):
    """Worst distance from a counted cell to its nearest group, in um, and
    the number of cells beyond the limit."""
    dbu = facts["dbu"]
    insts = facts["insts"]
    centres = {}
    for index, members in groups.items():
        points = [centre(insts[name][1]) for name in members.values()]
        centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    size = REACH_UM * dbu
    tiles = defaultdict(list)
    for index, members in groups.items():
        for name in members.values():
            x, y = centre(insts[name][1])
            tiles[(int(x // size), int(y // size))].append((index, (x, y)))
    bounds = (min(x for x, _ in tiles), max(x for x, _ in tiles), min(y for _, y in tiles), max(y for _, y in tiles))
    worst = (-1.0, None, None)
    beyond = 0
    for name in counted:
        distance, index = nearest(centre(insts[name][1]), tiles, size, bounds)
        distance /= dbu
        beyond += distance > REACH_UM
        if distance > worst[0]:
            worst = (distance, name, index)
    return worst, beyond, centres


# ---------------------------------------------------------------- list
def spare_rows(facts):
    dbu = facts["dbu"]
    rows = []
    for name, (master, box, orient, _) in sorted(facts["insts"].items()):
        if is_spare(name, master):
            rows.append([name, master, f"{box[0] / dbu:.3f}", f"{box[1] / dbu:.3f}", orient])
    return rows


def write_list(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(LIST_HEADER)
        writer.writerows(rows)


def read_list(path):
    """Failures of a written list: header, rows and at least one spare."""
    path = Path(path)
    if not path.is_file():
        return [f"missing file {path}"]
    failures = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != LIST_HEADER:
        return [f"{path}:1: header {rows[0] if rows else 'none'}, not {LIST_HEADER}"]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 5 or not SPARE_NAME.match(row[0]) or row[1] != KINDS[SPARE_NAME.match(row[0]).group(2)] \
                or not all(re.match(r"^-?\d+\.\d{3}$", value) for value in row[2:4]) \
                or row[4] not in ORIENTS:
            failures.append(f"{path}:{number}: unparsed line '{','.join(row)}'")
    if len(rows) < 2:
        failures.append(f"{path}: no spare cells")
    return failures


# ---------------------------------------------------------------- check
def check(facts, failures):
    """Report lines of one level; broken rules go to failures."""
    level = facts["design"]
    insts = facts["insts"]
    masters = facts["masters"]
    dbu = facts["dbu"]

    # cells counted
    classes = classify(facts, failures)
    counted = [name for name, (master, _, _, _) in insts.items() if master in classes["counted"]]
    if not counted:
        failures.append(f"{level}: no standard cells")
    unplaced = [name for name in counted if insts[name][3] not in PLACED]
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells not placed, first {unplaced[0]}")

    # groups, pins and share
    groups = spare_groups(facts, failures)
    spares = {name for name, (master, _, _, _) in insts.items() if is_spare(name, master)}
    if not groups:
        failures.append(f"{level}: no spare cells")
    spare_pins(facts, spares, failures)
    share = 100 * len(spares) / len(counted) if counted else 0.0
    if groups and not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        failures.append(f"spare cells are {share:.2f}% of the standard cells, "
                        f"outside {SHARE_PCT[0]}% to {SHARE_PCT[1]}%")

    # distance
    if groups and counted:
        (distance, farthest, group), beyond, centres = reach(facts, counted, groups)
        if beyond:
            failures.append(f"{beyond} standard cells lie more than {REACH_UM:.0f} um from a spare group, "
                            f"the farthest {farthest} at {distance:.1f} um from group {group}")

    # report
    lines = [f"Spare cells of {level}", "", f"{'cells':40}{'masters':>9}{'instances':>11}"]
    for label in ("counted", "fill and decap cells (CORE SPACER)", "pad-ring cells (PAD, COVER)", "SRAMs",
                  "partition blocks"):
        names = classes.get(label, set())
        lines.append(f"{label:40}{len(names):>9}{sum(masters[name][1] for name in names):>11}")
    kinds = Counter()
    for name in classes["counted"]:
        kinds[masters[name][0]] += masters[name][1]
    lines += ["", "Counted are the instances of every LEF class CORE but CORE SPACER ("
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
              + "), spare and tie cells included.", ""]
    lines += [
        f"{'spare groups':34}{len(groups)}",
        f"{'spare cells':34}{len(spares)}",
        f"{'standard cells counted':34}{len(counted)}",
        f"{'spare share %':34}{share:.2f}   (limits {SHARE_PCT[0]} to {SHARE_PCT[1]})",
    ]
    if groups and counted:
        where = centre(insts[farthest][1])
        lines += [
            f"{'worst distance um':34}{distance:.1f}   (limit {REACH_UM:.0f})",
            f"{'farthest cell':34}{farthest} at ({where[0] / dbu:.1f}, {where[1] / dbu:.1f})",
            f"{'its nearest group':34}{group} at ({centres[group][0] / dbu:.1f}, {centres[group][1] / dbu:.1f})",
            f"{'cells beyond the limit':34}{beyond}",
        ]
    else:
        lines.append(f"{'worst distance um':34}none")
    ties, fanout = tie_fanout(facts)
    lines += [f"{'tie cells ' + master:34}{ties[master]}" for master in TIES]
    lines.append(f"{'largest tie fanout':34}{max(fanout[0], 0)}   ({fanout[1]})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="the level's database")
    source.add_argument("--facts", type=Path, help="facts written before, read instead of a database")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # ---------------------------------------------------------------- facts
    path = args.facts
    if args.odb:
        path = args.out / "spares.facts"
        path.unlink(missing_ok=True)
        if args.odb.is_file():
            write_facts(args.odb.resolve(), path, failures)
        else:
            failures.append(f"missing file {args.odb}")
    facts = read_facts(path, failures) if not failures else None

    # ---------------------------------------------------------------- rules
    lines = []
    (args.out / "spare_cells.csv").unlink(missing_ok=True)
    if facts:
        lines = check(facts, failures) + [""]
        write_list(spare_rows(facts), args.out / "spare_cells.csv")

    # ---------------------------------------------------------------- verdict
    shown = failures[:LISTED]
    lines += [f"FAIL {item}" for item in shown]
    if len(failures) > len(shown):
        lines.append(f"FAIL and {len(failures) - len(shown)} more")
    lines.append(f"spare_cells: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
