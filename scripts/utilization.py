#!/usr/bin/env python3
# ============================================================================
# utilization.py : flat cell and SRAM utilization of the chip
# ============================================================================
"""Adds the standard cells and SRAMs of rfbe_chip and of the rfbe_deflate
partition, whose block instance stands for its contents, and divides by the
chip's core area. Fill and decap cells (LEF class CORE SPACER) and the pad
ring are left out. Exits 1 on a missing file, a failed session or a line
that cannot be read."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PARTITION = "rfbe_deflate"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
RING = ("PAD", "COVER")
TIMEOUT = 900

DUMP = r"""
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set out [open $::env(UTILIZATION_FACTS) w]
proc box {rect} {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [$inst getMaster]
}
dict for {master count} $masters {
  puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight] $count"
}
puts $out "end"
close $out
"""

FACT = re.compile(r"^(?:(dbu) (\d+)|(die|core) (-?\d+) (-?\d+) (-?\d+) (-?\d+)"
                  r"|(master) (\S+) (\S+) (\d+) (\d+) (\d+)|(end))$")


def write_facts(odb, facts, failures):
    script = facts.with_suffix(".tcl")
    script.write_text(DUMP)
    log = facts.with_suffix(".log")
    environment = {**os.environ, "UTILIZATION_ODB": str(odb), "UTILIZATION_FACTS": str(facts)}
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
    facts = {"masters": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = FACT.match(line)
        if not match:
            failures.append(f"{path}:{number}: unparsed line '{line}'")
        elif match.group(1):
            facts["dbu"] = int(match.group(2))
        elif match.group(3):
            facts[match.group(3)] = [int(value) for value in match.group(4, 5, 6, 7)]
        elif match.group(8):
            name, kind, width, height, count = match.group(9, 10, 11, 12, 13)
            facts["masters"].append((name, kind, int(width) * int(height), int(count)))
        else:
            facts["end"] = True
    for key in ("dbu", "die", "core", "end"):
        if key not in facts:
            failures.append(f"{path}: no '{key}' line")
    return facts if all(key in facts for key in ("dbu", "die", "core", "end")) else None


# Standard cells and SRAMs of one level, in um2, with their counts
def tally(facts, level, failures):
    scale = facts["dbu"] ** 2
    sums = {"cells": [0, 0.0], "srams": [0, 0.0], "partitions": [0, 0.0]}
    for name, kind, area, count in facts["masters"]:
        if name in SRAMS:
            group = "srams"
        elif name == PARTITION and level != PARTITION:
            group = "partitions"
        elif kind == "CORE_SPACER" or kind.startswith(RING):
            continue
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            failures.append(f"{level}: master {name} of class {kind} is neither a cell, an SRAM nor a pad")
            continue
        sums[group][0] += count
        sums[group][1] += count * area / scale
    return sums


def outline(box, dbu):
    width, height = (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu
    corners = " ".join(f"{value / dbu:.3f}" for value in box)
    return corners, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--chip", type=Path, default=Path("build/rfbe_chip/final.odb"))
    parser.add_argument("--partition", type=Path, default=Path("build/rfbe_deflate/final.odb"))
    parser.add_argument("--facts", nargs=2, type=Path, metavar=("CHIP", "PARTITION"),
                        help="facts written before, read instead of the databases")
    parser.add_argument("--out", type=Path, default=Path("build/own/utilization"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # ---------------------------------------------------------------- facts
    if args.facts:
        paths = dict(zip(("rfbe_chip", PARTITION), args.facts))
    else:
        paths = {}
        for level, odb in (("rfbe_chip", args.chip), (PARTITION, args.partition)):
            paths[level] = args.out / f"{level}.facts"
            paths[level].unlink(missing_ok=True)
            if odb.is_file():
                write_facts(odb, paths[level], failures)
            else:
                failures.append(f"missing file {odb}")
    facts = {level: read_facts(path, failures) for level, path in paths.items()}

    # ---------------------------------------------------------------- areas
    lines = []
    if all(facts.values()):
        chip, partition = (tally(facts[level], level, failures) for level in ("rfbe_chip", PARTITION))
        if chip["partitions"][0] != 1:
            failures.append(f"rfbe_chip holds {chip['partitions'][0]} instances of {PARTITION}, not one")
        dbu = facts["rfbe_chip"]["dbu"]
        die, die_width, die_height = outline(facts["rfbe_chip"]["die"], dbu)
        core, core_width, core_height = outline(facts["rfbe_chip"]["core"], dbu)
        core_area = core_width * core_height
        flat = {group: [chip[group][k] + partition[group][k] for k in (0, 1)] for group in ("cells", "srams")}
        if min(core_width, core_height, die_width, die_height) <= 0:
            failures.append(f"the die {die} or core {core} outline is empty")
            core_area = core_height = die_height = float("nan")

        lines += [
            f"Flat utilization of rfbe_chip with {PARTITION} in place of its block",
            "",
            f"{'level':14}{'cells':>10}{'cell um2':>14}{'SRAMs':>7}{'SRAM um2':>14}",
        ]
        for level, sums in (("rfbe_chip", chip), (PARTITION, partition), ("flat", flat)):
            lines.append(f"{level:14}{sums['cells'][0]:>10}{sums['cells'][1]:>14.1f}{sums['srams'][0]:>7}{sums['srams'][1]:>14.1f}")
        lines += [
            "",
            f"{'die outline um':22}{die}",
            f"{'core outline um':22}{core}",
            f"{'die area um2':22}{die_width * die_height:.1f}",
            f"{'core area um2':22}{core_area:.1f}",
            f"{'die aspect ratio':22}{die_width / die_height:.3f}",
            f"{'core aspect ratio':22}{core_width / core_height:.3f}",
            f"{'flat utilization %':22}{100 * (flat['cells'][1] + flat['srams'][1]) / core_area:.2f}",
            "",
        ]

    # ---------------------------------------------------------------- verdict
    lines += [f"FAIL {item}" for item in failures]
    lines.append(f"utilization: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
