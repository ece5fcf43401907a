#!/usr/bin/env python3
# ============================================================================
# fill_effect.py : slack and clock slew with and without metal fill
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typ", "fast")
STATES = ("bare", "filled")
SLEW_LIMIT_PS = 150.0
NEAR_SETUP_NS = 0.5
NEAR_HOLD_NS = 0.1
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

FIGURE = re.compile(rf"^(?:(session) (\w+) (\w+)|(spef) (\S+)|(unannotated_drivers) (\d+)"
                    rf"|(setup_wns|setup_tns|hold_wns|hold_tns) ({NUMBER})"
                    rf"|(clock_slew_ps) ({NUMBER}) (\d+) (\S*)|(end))$")
ENDPOINT = re.compile(rf"^(setup|hold) ({NUMBER}) (\S+) (\S+)$")
REQUIRED = ("session", "spef", "unannotated_drivers", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
            "clock_slew_ps", "end")


class Failure(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    return Path(path)


# ---------------------------------------------------------------- GDS sources
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def same_sources(build, level):
    """A level's GDS is of its current database when the checksums that the
    GDS's build wrote (final.gds.sources, paths under the build folder:
    final.def and, at the top, the partition's GDS and the critical wires)
    match the files now. Dates do not tell it, since a stage that reruns
    with unchanged results leaves the GDS's stamp, and so the GDS, as it
    was. Returns the number of files named."""
    build = Path(build)
    record = build / level / "final.gds.sources"
    if not record.is_file() or record.stat().st_size == 0:
        raise Failure(f"missing or empty file {record}: the GDS does not name the files it was made from")
    names = []
    for number, line in enumerate(record.read_text().splitlines(), 1):
        parts = line.split("  ", 1)
        if len(parts) != 2 or not re.fullmatch(r"[0-9a-f]{64}", parts[0]):
            raise Failure(f"{record}:{number}: unparsed line '{line}'")
        value, name = parts
        names.append(name)
        path = build / name
        if not path.is_file():
            raise Failure(f"{record}:{number}: missing file {path}")
        if digest(path) != value:
            raise Failure(f"{path} differs from the file that {build / level / 'final.gds'} was made from: "
                          f"the final files are of two runs")
    if f"{level}/final.def" not in names:
        raise Failure(f"{record} does not name {level}/final.def")
    return len(names)


def same_session(odb):
    """final.tcl writes final.def after final.odb, in one session."""
    odb = Path(odb)
    written = odb.parent / "final.def"
    if not written.is_file():
        raise Failure(f"missing file {written}")
    if written.stat().st_mtime < odb.stat().st_mtime:
        raise Failure(f"{written} is older than {odb}: the level's final files are of two runs")


# ---------------------------------------------------------------- fill shapes
def fill_shapes(gds, level, out):
    """Fill rectangles of the chip's GDS over one level, in that level's own
    coordinates, one 'layer left bottom right top' line each in database units."""
    import klayout.db as kdb
    sys.path.insert(0, str(ROOT / "flow"))
    from fill import FILLER, METALS

    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    if top.name == level:
        placement, window = kdb.ICplxTrans(), top.bbox()
    else:
        found = [instance for instance in top.each_inst() if instance.cell.name == level]
        if len(found) != 1:
            raise Failure(f"{gds}: {len(found)} instances of {level} in {top.name}")
        placement, window = found[0].cplx_trans, found[0].bbox()
    back = placement.inverted()

    # Only shapes of the fill cells count, so that filler datatypes drawn
    # inside the kit's macros stay out.
    fill_cells = [layout.cell(f"fill_{name}").cell_index() for name in METALS if layout.has_cell(f"fill_{name}")]
    if not fill_cells:
        raise Failure(f"{gds} holds no fill_Metal or fill_TopMetal cell")

    lines, summary = [], {}
    for name, number in METALS.items():
        index = layout.find_layer(number, FILLER)
        region = kdb.Region()
        if index is not None:
            shapes = top.begin_shapes_rec_overlapping(index, window)
            shapes.unselect_all_cells()
            shapes.select_cells(fill_cells)
            region.insert(shapes)
        region = (region & kdb.Region(window)).transformed(back)
        pieces = region.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
        count = 0
        for polygon in pieces.each():
            if not polygon.is_box():
                raise Failure(f"{name} fill piece {polygon} is not a rectangle")
            box = polygon.bbox()
            lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
            count += 1
        summary[name] = {"rectangles": count, "area_um2": round(region.area() * layout.dbu ** 2, 1)}
    if not lines:
        raise Failure(f"{gds} holds no metal fill over {level}")
    units = round(1 / layout.dbu)
    outline = window.transformed(back)
    Path(out).write_text(f"units {units}\noutline {outline.left} {outline.bottom} {outline.right} {outline.top}\n"
                         + "\n".join(lines) + "\n")
    return summary


# ---------------------------------------------------------------- sessions
def run_session(command, environment, log, timeout, label):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"{log}: timed out after {timeout} s"
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode or errors:
        return f"{log}: exit {result.returncode} {' '.join(errors[:3])}"
    print(f"fill_effect: {label} {time.time() - start:.0f} s", flush=True)
    return None


def rc_scales():
    """Capacitance scale of each corner, as the flow's kit settings give it."""
    text = (ROOT / "flow" / "kit.tcl").read_text()
    match = re.search(r"array set kit_rc_scale \{([^}]*)\}", text)
    if not match:
        raise Failure("flow/kit.tcl sets no kit_rc_scale")
    words = match.group(1).split()
    scales = {words[at]: float(words[at + 1]) for at in range(0, len(words), 2)}
    if set(scales) != set(CORNERS):
        raise Failure(f"kit_rc_scale names {sorted(scales)}")
    return scales


def corner_spef(source, target, scale):
    """A copy of the extracted SPEF whose capacitance unit carries the corner's scale."""
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or float(words[1]) != 1.0:
                    raise Failure(f"{source}: unexpected '{line.strip()}'")
                writer.write(f"*C_UNIT {scale:g} {words[2]}\n")
                writer.write(reader.read())
                return
            if number > 50:
                break
            writer.write(line)
    raise Failure(f"{source}: no *C_UNIT line in the header")


def read_nets(spef):
    """Header, and each D_NET of an extracted SPEF as (total, lines)."""
    header, nets, name, lines = [], {}, None, []
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name, lines = line.split()[1], [line]
            elif name is None:
                header.append(line)
            else:
                lines.append(line)
                if line.startswith("*END"):
                    nets[name] = lines
                    name = None
    return header, nets


def mix_spef(bare, filled, target, share):
    """The bare SPEF moved by the given share towards the filled one, in each
    capacitance and resistance, for fill that couples less than grounded fill
    does. Both files must hold the same nets, pins and resistor nodes."""
    bare_header, bare_nets = read_nets(bare)
    filled_header, filled_nets = read_nets(filled)
    names = {line.split()[0]: line for line in filled_header if re.match(r"^\*\d+ ", line)}
    for line in bare_header:
        if re.match(r"^\*\d+ ", line) and names.get(line.split()[0]) != line:
            raise Failure(f"{filled}: name map differs from {bare} at '{line.strip()}'")

    def parse(block):
        values, rest, section = {"*CAP": {}, "*RES": {}}, [], None
        for line in block[1:]:
            words = line.split()
            if line.startswith("*"):
                section = words[0]
            elif section in values and len(words) in (3, 4):
                values[section][tuple(words[1:-1])] = float(words[-1])
                continue
            rest.append(line)
        return values, rest

    with open(target, "w") as writer:
        writer.writelines(bare_header)
        for name, lines in bare_nets.items():
            if name not in filled_nets:
                raise Failure(f"{filled}: no D_NET {name}")
            (before, rest), (after, other) = parse(lines), parse(filled_nets[name])
            if rest != other or before["*RES"].keys() != after["*RES"].keys():
                raise Failure(f"D_NET {name} has other pins or resistor nodes with the fill")
            total = float(lines[0].split()[2])
            total += share * (float(filled_nets[name][0].split()[2]) - total)
            writer.write(f"*D_NET {name} {total:.6g}\n")
            for line in rest:
                writer.write(line)
                section = line.split()[0] if line.startswith("*") else None
                if section in before:
                    keys = sorted(before[section].keys() | after[section].keys())
                    for number, key in enumerate(keys, 1):
                        value = before[section].get(key, 0.0)
                        value += share * (after[section].get(key, 0.0) - value)
                        writer.write(f"{number} {' '.join(key)} {value:.6g}\n")


def net_capacitance(spef):
    """Total capacitance of each net in fF, by the SPEF's own name map."""
    names, totals, unit = {}, {}, None
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                totals[names.get(name, name)] = float(total) * unit
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
    if unit is None or not totals:
        raise Failure(f"{spef}: no *C_UNIT or no *D_NET")
    return totals


# ---------------------------------------------------------------- figures
def read_figures(folder, mode, corner):
    path = folder / "figures.txt"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = FIGURE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        key, *values = [group for group in match.groups() if group is not None]
        if key == "session":
            if values != [mode, corner]:
                raise Failure(f"{path}: written for {' '.join(values)}, not {mode} {corner}")
        elif key == "clock_slew_ps":
            figures[key] = (float(values[0]), int(values[1]), values[2] if len(values) > 2 else "")
            continue
        elif key in ("unannotated_drivers",):
            values = [int(values[0])]
        elif key not in ("spef", "end"):
            values = [float(values[0])]
        figures[key] = values[0] if values else True
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    if figures["clock_slew_ps"][1] == 0:
        raise Failure(f"{path}: no register clock pin was measured")
    return figures


def read_endpoints(folder):
    path = folder / "endpoints.txt"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    ends = {"setup": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ENDPOINT.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        side, slack, end, start = match.groups()
        # An endpoint in more than one path group keeps its worst path
        if end not in ends[side] or float(slack) < ends[side][end][0]:
            ends[side][end] = (float(slack), start)
    if not ends["setup"] or not ends["hold"]:
        raise Failure(f"{path}: no setup or no hold endpoint")
    return ends


def unique(ranked, count):
    """The first count items of ranked, one for each endpoint."""
    chosen, seen = [], set()
    for item in ranked:
        if item[4] not in seen:
            seen.add(item[4])
            chosen.append(item)
        if len(chosen) == count:
            break
    return chosen


def table(folder, level, share, losers=5):
    """Before and after for every mode and corner, the paths that lose most,
    and the misses. Fails on any missing or unparsed session file."""
    rows, lost, misses = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            states = {state: read_figures(folder / state / mode / corner, mode, corner) for state in STATES}
            bare, filled = states["bare"], states["filled"]
            if bare["unannotated_drivers"] != filled["unannotated_drivers"]:
                raise Failure(f"{mode} {corner}: {bare['unannotated_drivers']} unannotated drivers without fill, "
                              f"{filled['unannotated_drivers']} with it")
            row = {"mode": mode, "corner": corner}
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                row[key] = (bare[key], filled[key])
            row["clock_slew_ps"] = (bare["clock_slew_ps"], filled["clock_slew_ps"])
            rows.append(row)
            for key in ("setup_wns", "hold_wns"):
                if filled[key] < 0:
                    misses.append(f"{key.split('_')[0]} {mode} {corner}: {filled[key]:+.4f} ns with fill")
            if corner == "typ" and filled["clock_slew_ps"][0] > SLEW_LIMIT_PS:
                misses.append(f"clock slew {mode} typ: {filled['clock_slew_ps'][0]:.2f} ps with fill "
                              f"(at most {SLEW_LIMIT_PS:g})")

            ends = {state: read_endpoints(folder / state / mode / corner) for state in STATES}
            for side in ("setup", "hold"):
                for end, (before, start) in ends["bare"][side].items():
                    if end in ends["filled"][side]:
                        after = ends["filled"][side][end][0]
                        lost.append((after - before, side, mode, corner, end, start, before, after))

    # Paths that lose most, among those near the limit with the fill, and the
    # worst endpoints with the fill
    named = []
    for side, near in (("setup", NEAR_SETUP_NS), ("hold", NEAR_HOLD_NS)):
        ranked = sorted((item for item in lost if item[1] == side), key=lambda item: item[7])
        named += [("worst",) + item for item in unique(ranked, losers)]
        ranked = sorted((item for item in lost if item[1] == side and item[7] < near), key=lambda item: item[0])
        named += [("loses",) + item for item in unique(ranked, losers)]

    lines = [f"fill effect on {level}, fill share {share:g}: slack in ns (without fill, with fill, change), "
             "clock-pin slew in ps", ""]
    lines.append(f"{'mode':6s} {'corner':6s} {'setup WNS':>28s} {'setup TNS':>20s} {'hold WNS':>28s} "
                 f"{'hold TNS':>20s} {'clock slew':>26s}")
    for row in rows:
        cells = []
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            before, after = row[key]
            if key.endswith("tns"):
                cells.append(f"{before:9.4f} {after:9.4f}")
            else:
                cells.append(f"{before:8.4f} {after:8.4f} {after - before:+9.4f}")
        (before, _, _), (after, _, pin) = row["clock_slew_ps"]
        cells.append(f"{before:8.2f} {after:8.2f} {after - before:+7.2f}")
        lines.append(f"{row['mode']:6s} {row['corner']:6s} " + " ".join(f"{cell:>{width}s}" for cell, width in
                                                                      zip(cells, (28, 20, 28, 20, 26))))
    lines += ["", f"worst endpoints with fill, and those below {NEAR_SETUP_NS:g} ns setup or {NEAR_HOLD_NS:g} ns hold "
              "slack with fill that lose most (without, with, change in ns)"]
    for kind, change, side, mode, corner, end, start, before, after in named:
        lines.append(f"{kind:5s} {side:5s} {mode:5s} {corner:4s} {before:8.4f} {after:8.4f} {change:+8.4f}  "
                     f"{start} -> {end}")
    lines += ["", *(f"MISS {miss}" for miss in misses)] if misses else ["", "no margin turns into a miss"]
    report = {"level": level, "fill_share": share, "rows": rows, "losers": named, "misses": misses}
    return "\n".join(lines) + "\n", report


# ---------------------------------------------------------------- whole run
def run(arguments):
    level, out = arguments.level, Path(arguments.out).resolve()
    odb = require(ROOT / f"build/{level}/final.odb" if arguments.odb is None else arguments.odb)
    gds = require(arguments.fill_gds)
    sdcs = {mode: require(ROOT / f"constraints/{level}/{mode}.sdc") for mode in MODES}
    partition_lib = ""
    if arguments.partition_lib:
        for corner in CORNERS:
            require(arguments.partition_lib.replace("%CORNER%", corner))
        partition_lib = str(Path(arguments.partition_lib).resolve())
    # A level rebuilt since the chip's GDS was drawn has other wires under
    # the fill: the GDS must name the current files of the chip and, for the
    # partition, the partition's GDS, whose own record names its final.def
    drawn = gds.resolve().parent.name
    same_sources(gds.resolve().parent.parent, drawn)
    if level != drawn:
        same_sources(gds.resolve().parent.parent, level)
    same_session(odb)
    scales = rc_scales()
    out.mkdir(parents=True, exist_ok=True)

    rects = out / "fill.rects"
    summary = fill_shapes(gds, level, rects)
    (out / "fill_summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    for name, item in summary.items():
        print(f"fill_effect: {name:10s} {item['rectangles']:9d} rectangles {item['area_um2']:12.1f} um2")

    # Extraction, without and with the fill
    openroad = arguments.openroad.split()
    jobs = []
    for state in STATES:
        environment = {"FILL_STEP": "extract", "FILL_ODB": str(odb.resolve()), "FILL_SPEF": str(out / f"{state}.spef"),
                       "FILL_RECTS": str(rects) if state == "filled" else ""}
        jobs.append((openroad + ["-threads", "1", str(ROOT / "flow/fill_effect.tcl")], environment,
                     out / f"extract_{state}.log", arguments.timeout, f"extraction {state}"))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        failures = [failure for failure in pool.map(lambda job: run_session(*job), jobs) if failure]
    if failures:
        raise Failure("; ".join(failures))

    totals = {state: net_capacitance(out / f"{state}.spef") for state in STATES}
    if set(totals["bare"]) != set(totals["filled"]):
        raise Failure("the two extractions hold different nets")
    added = sorted(totals["filled"][net] - totals["bare"][net] for net in totals["bare"])
    growth = sorted((totals["filled"][net] / totals["bare"][net] - 1) * 100 for net in totals["bare"]
                    if totals["bare"][net] > 0)
    capacitance = {"nets": len(added), "bare_pf": sum(totals["bare"].values()) / 1e3,
                   "filled_pf": sum(totals["filled"].values()) / 1e3,
                   "median_pct": statistics.median(growth), "p90_pct": growth[int(0.9 * (len(growth) - 1))],
                   "max_ff": added[-1], "min_ff": added[0]}
    (out / "capacitance.json").write_text(json.dumps(capacitance, indent=1) + "\n")
    print(f"fill_effect: net capacitance {capacitance['bare_pf']:.1f} pF without fill, "
          f"{capacitance['filled_pf']:.1f} pF with it; per net median +{capacitance['median_pct']:.1f}%, "
          f"90th percentile +{capacitance['p90_pct']:.1f}%, largest +{capacitance['max_ff']:.2f} fF")
    if capacitance["filled_pf"] <= capacitance["bare_pf"]:
        raise Failure("the fill added no capacitance, so the extractor did not see it")

    sources = {"bare": out / "bare.spef", "filled": out / "filled.spef"}
    if arguments.fill_share != 1.0:
        sources["filled"] = out / "mixed.spef"
        mix_spef(out / "bare.spef", out / "filled.spef", sources["filled"], arguments.fill_share)
    (out / "fill_share.txt").write_text(f"{arguments.fill_share:g}\n")
    for state in STATES:
        for corner in CORNERS:
            corner_spef(sources[state], out / f"{state}_{corner}.spef", scales[corner])

    # Timing, one session for each state, mode and corner
    jobs = []
    for state in STATES:
        for mode in MODES:
            for corner in CORNERS:
                folder = out / state / mode / corner
                folder.mkdir(parents=True, exist_ok=True)
                for stale in ("figures.txt", "endpoints.txt"):
                    (folder / stale).unlink(missing_ok=True)
                environment = {"FILL_STEP": "timing", "FILL_ODB": str(odb.resolve()),
                               "FILL_SPEF": str(out / f"{state}_{corner}.spef"), "FILL_MODE": mode,
                               "FILL_CORNER": corner, "FILL_OUT": str(folder), "FILL_THREADS": str(arguments.threads),
                               "FILL_PARTITION_LIB": partition_lib, "FILL_ROOT": str(ROOT),
                               "FILL_SDC": str(sdcs[mode].relative_to(ROOT))}
                command = openroad + ["-threads", str(arguments.threads), str(ROOT / "flow/fill_effect.tcl")]
                jobs.append((command, environment, folder / "session.log", arguments.timeout,
                             f"timing {state} {mode} {corner}"))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        failures = [failure for failure in pool.map(lambda job: run_session(*job), jobs) if failure]
    if failures:
        raise Failure("; ".join(failures))
    finish(out, level)


def finish(out, level):
    path = out / "fill_share.txt"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    try:
        share = float(path.read_text())
    except ValueError:
        raise Failure(f"{path}: unparsed '{path.read_text().strip()}'")
    text, report = table(out, level, share)
    capacitance = out / "capacitance.json"
    if capacitance.is_file():
        report["capacitance"] = json.loads(capacitance.read_text())
    (out / "fill_effect.txt").write_text(text)
    (out / "fill_effect.json").write_text(json.dumps(report, indent=1) + "\n")
    print(text, end="")
    if report["misses"]:
        raise Failure(f"{len(report['misses'])} margins turn into misses with the fill")


# ---------------------------------------------------------------- sign-off slack
# The flow's sessions time with the kit's Liberty and the flow's parasitics,
# whose slacks differ from the sign-off command's path by path. Each
# endpoint's change with fill (filled minus bare, same mode and corner) is
# added to its slack in the sign-off run, setup at the slow corner and hold at
# the fast corner, in every mode of the level's sign-off settings.
CHECKS = {"setup": ("slow", "slow_1p08V_125C"), "hold": ("fast", "fast_1p32V_m40C")}
SLACK = re.compile(rf"^(\S+) ({NUMBER})$")

# An endpoint is timed when its slack with fill in the flow's session comes
# within the window of the worst, or of zero when the worst is below zero.
# Over every endpoint of the r14 partition and the r15 top, sign-off minus
# flow slack spans 0.36 ns for setup (-0.006 to +0.357) and 0.08 ns for hold
# (+0.001 to +0.080), so an endpoint outside the window can be neither the
# worst estimate nor below zero. The step fails when the timed endpoints
# alone span as much as the window.
WINDOW_NS = {"setup": 0.45, "hold": 0.10}


def signoff_modes(level):
    import tomllib
    path = require(ROOT / "signoff" / f"{level}.toml")
    modes = [entry.get("name") for entry in tomllib.loads(path.read_text()).get("mode", [])]
    if not modes or not all(modes):
        raise Failure(f"{path}: no [[mode]] with a name")
    return modes


def fill_share(folder):
    path = require(folder / "fill_share.txt")
    try:
        return float(path.read_text())
    except ValueError:
        raise Failure(f"{path}: unparsed '{path.read_text().strip()}'")


def check_ends(folder, state, mode, check):
    corner = CHECKS[check][0]
    return {end: slack for end, (slack, _) in read_endpoints(folder / state / mode / corner)[check].items()}


def estimate_endpoints(folders, mode, check):
    chosen = set()
    for out in folders:
        filled = check_ends(out, "filled", mode, check)
        limit = max(min(filled.values()), 0.0) + WINDOW_NS[check]
        chosen |= {end for end, slack in filled.items() if slack < limit}
    return sorted(chosen)


def read_slacks(path, mode, check):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"session {mode} {check}":
        raise Failure(f"{path}: not written for {mode} {check}")
    slacks, count = {}, None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("end ") and line[4:].isdigit():
            count = int(line[4:])
            continue
        match = SLACK.match(line)
        if not match or count is not None:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        slacks[match.group(1)] = float(match.group(2))
    if count is None or count != len(slacks):
        raise Failure(f"{path}: the session did not end, or listed {count} endpoints for {len(slacks)} slacks")
    return slacks


def estimate_check(folders, mode, check, wanted, slacks_path):
    """Rows of (estimate, endpoint, sign-off, change, sign-off minus flow) for
    each fill-effect folder, worst first."""
    slacks = read_slacks(slacks_path, mode, check)
    missing = [end for end in wanted if end not in slacks]
    if missing:
        raise Failure(f"{slacks_path}: no sign-off slack for {len(missing)} endpoints, first {missing[0]}")
    results = []
    for out in folders:
        bare = check_ends(out, "bare", mode, check)
        filled = check_ends(out, "filled", mode, check)
        rows = []
        for end in wanted:
            if end not in bare or end not in filled:
                raise Failure(f"{out}: {check} endpoint {end} not timed in {mode} with and without fill")
            change = filled[end] - bare[end]
            rows.append((slacks[end] + change, end, slacks[end], change, slacks[end] - bare[end]))
        rows.sort()
        offsets = [row[4] for row in rows]
        if max(offsets) - min(offsets) >= WINDOW_NS[check]:
            raise Failure(f"{mode} {check}: sign-off minus flow slack spans {min(offsets):+.4f} to "
                          f"{max(offsets):+.4f} ns over the timed endpoints, not less than the "
                          f"{WINDOW_NS[check]:g} ns window, so an endpoint outside it could be worse")
        results.append((fill_share(out), out, rows))
    return results


def signoff(arguments):
    level, run_folder, work = arguments.level, Path(arguments.run).resolve(), Path(arguments.work).resolve()
    folders = [Path(out).resolve() for out in arguments.out]
    modes = signoff_modes(level)

    # Every session script first, so that a missing mode stops the step early
    scripts = {}
    for mode in modes:
        for check, (_, corner) in CHECKS.items():
            script = run_folder / "timing" / mode / corner / "sta.tcl"
            if not script.is_file():
                raise Failure(f"missing session script {script}")
            scripts[mode, check] = script

    # One session for each mode and check
    openroad = arguments.openroad.split()
    jobs = []
    for (mode, check), script in scripts.items():
        folder = work / mode / check
        folder.mkdir(parents=True, exist_ok=True)
        for stale in ("endpoints.txt", "slacks.txt"):
            (folder / stale).unlink(missing_ok=True)
        wanted = estimate_endpoints(folders, mode, check)
        (folder / "endpoints.txt").write_text("".join(f"{end}\n" for end in wanted))
        print(f"fill_effect: {mode} {check}: {len(wanted)} endpoints within {WINDOW_NS[check]:g} ns of the worst "
              "with fill", flush=True)
        environment = {"FILL_SIGNOFF_STA": str(script), "FILL_SIGNOFF_MODE": mode, "FILL_SIGNOFF_CHECK": check,
                       "FILL_SIGNOFF_ENDPOINTS": str(folder / "endpoints.txt"),
                       "FILL_SIGNOFF_OUT": str(folder / "slacks.txt")}
        command = openroad + ["-threads", str(arguments.threads), str(ROOT / "flow/fill_signoff.tcl")]
        jobs.append((command, environment, folder / "session.log", arguments.timeout, f"sign-off {mode} {check}"))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        failures = [failure for failure in pool.map(lambda job: run_session(*job), jobs) if failure]
    if failures:
        raise Failure("; ".join(failures))

    # Estimates
    lines = [f"fill effect on {level} added to each endpoint's slack in the sign-off run, setup at the slow and "
             "hold at the fast corner (estimate, in ns)",
             f"endpoints: those within {WINDOW_NS['setup']:g} ns (setup) or {WINDOW_NS['hold']:g} ns (hold) of the "
             "worst with fill in the flow's session, or of zero when the worst is below zero", "",
             f"{'share':5s} {'mode':6s} {'check':5s} {'corner':6s} {'estimate':>9s} {'sign-off':>9s} {'change':>8s} "
             f"{'timed':>6s} {'below':>5s}  endpoint"]
    details, misses = [], []
    for (mode, check) in scripts:
        folder = work / mode / check
        wanted = [line for line in (folder / "endpoints.txt").read_text().splitlines() if line]
        for share, out, rows in estimate_check(folders, mode, check, wanted, folder / "slacks.txt"):
            worst, below = rows[0], [row for row in rows if row[0] < 0]
            corner = CHECKS[check][0]
            lines.append(f"{share:<5g} {mode:6s} {check:5s} {corner:6s} {worst[0]:+9.4f} {worst[2]:+9.4f} "
                         f"{worst[3]:+8.4f} {len(rows):6d} {len(below):5d}  {worst[1]}")
            offsets = [row[4] for row in rows]
            details.append(f"share {share:g} {mode} {check} ({out}): sign-off minus flow without fill "
                           f"{min(offsets):+.4f} to {max(offsets):+.4f}")
            details.append(f"  {'estimate':>9} {'sign-off':>9} {'change':>8}  endpoint")
            details += [f"  {row[0]:+9.4f} {row[2]:+9.4f} {row[3]:+8.4f}  {row[1]}" for row in rows[:5]]
            misses += [(row[0], f"share {share:g} {mode} {check}: {row[1]} {row[0]:+.4f}") for row in below]
    lines += ["", *details, ""]
    misses.sort(key=lambda miss: miss[0])
    lines += [f"MISS {text}" for _, text in misses] if misses else ["no estimate below zero"]
    text = "\n".join(lines) + "\n"
    (work / "fill_signoff.txt").write_text(text)
    print(text, end="")
    if misses:
        raise Failure(f"{len(misses)} estimated slacks below zero with the fill, worst {misses[0][1]} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    whole = commands.add_parser("run")
    whole.add_argument("--level", required=True, choices=("rfbe_deflate", "rfbe_chip"))
    whole.add_argument("--out", required=True)
    whole.add_argument("--fill-gds", required=True)
    whole.add_argument("--odb")
    whole.add_argument("--partition-lib", default="")
    whole.add_argument("--fill-share", type=float, default=1.0)
    whole.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    whole.add_argument("--jobs", type=int, default=2)
    whole.add_argument("--threads", type=int, default=2)
    whole.add_argument("--timeout", type=int, default=3600)
    tabled = commands.add_parser("table")
    tabled.add_argument("--level", required=True)
    tabled.add_argument("--out", required=True)
    listed = commands.add_parser("endpoints")
    listed.add_argument("--out", required=True, action="append")
    listed.add_argument("--mode", required=True)
    listed.add_argument("--check", required=True, choices=tuple(CHECKS))
    listed.add_argument("--list", required=True)
    sourced = commands.add_parser("sources")
    sourced.add_argument("--build", required=True)
    sourced.add_argument("--level", required=True)
    estimated = commands.add_parser("signoff")
    estimated.add_argument("--level", required=True, choices=("rfbe_deflate", "rfbe_chip"))
    estimated.add_argument("--out", required=True, action="append")
    estimated.add_argument("--run", required=True)
    estimated.add_argument("--work", required=True)
    estimated.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    estimated.add_argument("--jobs", type=int, default=2)
    estimated.add_argument("--threads", type=int, default=2)
    estimated.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            run(arguments)
        elif arguments.command == "endpoints":
            wanted = estimate_endpoints([Path(out) for out in arguments.out], arguments.mode, arguments.check)
            Path(arguments.list).write_text("".join(f"{end}\n" for end in wanted))
            print(f"fill_effect: {arguments.mode} {arguments.check}: {len(wanted)} endpoints within "
                  f"{WINDOW_NS[arguments.check]:g} ns of the worst with fill")
        elif arguments.command == "signoff":
            signoff(arguments)
        elif arguments.command == "sources":
            count = same_sources(arguments.build, arguments.level)
            print(f"fill_effect: {arguments.level}/final.gds is of the current files: {count} checksums match")
        else:
            finish(Path(arguments.out), arguments.level)
    except Failure as failure:
        sys.exit(f"fill_effect: FAIL {failure}")


if __name__ == "__main__":
    main()
