#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : layer RC fitted to a routed level's extraction
# ============================================================================
"""Fits the resistance and capacitance per micron of each routing layer, and
the resistance of a via, to the extracted SPEF of a routed level, from the
routed lengths in its DEF. The result is printed as set_layer_rc lines in
the Liberty units (kilohm and picofarad per micron).

    rc_fit.py build/rfbe_deflate/final.def build/rfbe_deflate/final.spef

Exits 1 on a missing file, a SPEF unit it does not know, or too few nets."""

import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SHORTEST_NET_UM = 20.0
FEWEST_NETS = 200


def fail(message):
    sys.exit(f"rc_fit: {message}")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- DEF
def routed_lengths(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE")
    scale = float(units.group(1))
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path}: no NETS section")

    nets = {}
    for record in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head:
            continue
        lengths = defaultdict(float)
        vias = 0
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:[^N+;]|N(?!EW))*)", record):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            for first, second in zip(points, points[1:]):
                lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / scale
            vias += len(re.findall(r"\)\s+(?!MASK|RECT|VIRTUAL)([A-Za-z]\w*)", body))
        nets[plain(head.group(1))] = (lengths, vias)
    return nets


# ---------------------------------------------------------------- SPEF
def extracted(path):
    text = Path(path).read_text()
    capacitance_unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", text)
    resistance_unit = re.search(r"\*R_UNIT\s+(\S+)\s+(\S+)", text)
    factors = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
    if not capacitance_unit or not resistance_unit:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    if capacitance_unit.group(2).upper() not in factors or resistance_unit.group(2).upper() not in factors:
        fail(f"{path}: units {capacitance_unit.group(0)} {resistance_unit.group(0)}")
    to_pf = float(capacitance_unit.group(1)) * factors[capacitance_unit.group(2).upper()]
    to_kohm = float(resistance_unit.group(1)) * factors[resistance_unit.group(2).upper()]

    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*D_NET", 1)[0], re.M))
    nets = {}
    for block in text.split("*D_NET")[1:]:
        words = block.split(None, 2)
        name = plain(names.get(words[0], words[0]))
        resistance = 0.0
        section = re.search(r"\*RES\s*\n(.*?)\*END", block, re.S)
        if section:
            for line in section.group(1).splitlines():
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
        nets[name] = (float(words[1]) * to_pf, resistance * to_kohm)
    return nets


# ---------------------------------------------------------------- fit
def main():
    if len(sys.argv) != 3:
        fail("usage: rc_fit.py FINAL.def FINAL.spef")
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    routes = routed_lengths(sys.argv[1])
    parasitics = extracted(sys.argv[2])

    rows = []
    for name, (lengths, vias) in routes.items():
        if name not in parasitics or sum(lengths.values()) < SHORTEST_NET_UM:
            continue
        rows.append(([lengths.get(layer, 0.0) for layer in LAYERS], vias, *parasitics[name]))
    if len(rows) < FEWEST_NETS:
        fail(f"only {len(rows)} routed nets found in both files")

    lengths = numpy.array([row[0] for row in rows])
    vias = numpy.array([[row[1]] for row in rows], dtype=float)
    capacitance = numpy.array([row[2] for row in rows])
    resistance = numpy.array([row[3] for row in rows])
    used = lengths.sum(axis=0) > 0.01 * lengths.sum()

    cap_fit = numpy.zeros(len(LAYERS))
    cap_fit[used] = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
    res_matrix = numpy.hstack([lengths[:, used], vias])
    res_solution = numpy.linalg.lstsq(res_matrix, resistance, rcond=None)[0]
    res_fit = numpy.zeros(len(LAYERS))
    res_fit[used] = res_solution[:-1]

    estimate = lengths @ cap_fit
    spread = numpy.median(numpy.abs(estimate - capacitance) / numpy.maximum(capacitance, 1e-6))
    print(f"# {len(rows)} nets of at least {SHORTEST_NET_UM:g} um, median capacitance error {100 * spread:.1f}%")
    print(f"# routed length by layer (um): "
          + ", ".join(f"{layer} {total:.0f}" for layer, total in zip(LAYERS, lengths.sum(axis=0))))
    for layer, r, c, on in zip(LAYERS, res_fit, cap_fit, used):
        if on:
            print(f"set_layer_rc -layer {layer} -resistance {r:.4e} -capacitance {c:.4e}")
        else:
            print(f"# {layer}: too little length to fit")
    print(f"# via resistance {res_solution[-1]:.4e} kohm")


main()
