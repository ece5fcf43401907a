#!/usr/bin/env python3
# ============================================================================
# handoff.py : views, timing, scan and IR of the final layouts
# ============================================================================
"""Run from the repository root with $PYTHON_EXE (klayout module). Each
step writes into build/handoff/LEVEL and exits 1 on a missing or empty file,
a failed or timed-out session, or a report line that cannot be read."""

import argparse
import csv
import filecmp
import fnmatch
import itertools
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fill_effect  # noqa: E402
import handoff_scan  # noqa: E402
import spare_cells  # noqa: E402

LEVELS = ("rfbe_deflate", "rfbe_chip")
CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2
PATHS = 10
TIMEOUT = 1800
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
STA = ["sta", "-no_init", "-no_splash", "-exit"]
FIGURES = ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing", "unmatched_constraints")
SUMMARY = ("level", "mode", "corner") + FIGURES + ("spef", "report")
PARTITION_VIEWS = ["rfbe_deflate.lef"] + [f"rfbe_deflate_{corner}.lib" for corner in CORNERS]
# Pad-ring cells without Liberty, which OpenSTA links as black boxes
PHYSICAL_CELLS = ("bondpad_70x70", "sg13g2_Corner", "sg13g2_Filler*")
IR_SUMMARY = ("level", "rail", "supply_v", "worst_drop_mv", "worst_drop_pct", "mean_drop_mv", "instance",
              "x_um", "y_um", "points", "source")


class Failure(Exception):
    pass


# ---------------------------------------------------------------- settings
def modes(level):
    """Modes and their SDC files, as the sign-off configuration lists them."""
    path = Path(f"signoff/{level}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = [(mode["name"], list(mode["sdc"])) for mode in config.get("mode", [])]
    if not found:
        raise Failure(f"{path}: no [[mode]]")
    return found


def signoff_corners(level):
    """Sign-off corner names by flow corner (slow_1p08V_125C for slow)."""
    path = Path(f"signoff/{level}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = {corner["name"].split("_")[0]: corner["name"] for corner in config.get("corner", [])}
    if sorted(names) != sorted(CORNERS):
        raise Failure(f"{path}: corners {sorted(names)}, not {sorted(CORNERS)}")
    return names


def partition_readers(root):
    """Each partition view and the paths by which the top's flow and its
    sign-off configuration read it, as {name: [(reader, path)]}."""
    with open("signoff/rfbe_chip.toml", "rb") as handle:
        config = tomllib.load(handle)
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "rfbe_deflate"]
    if len(macros) != 1:
        raise Failure(f"signoff/rfbe_chip.toml: {len(macros)} [[macro]] entries named rfbe_deflate")
    libs = macros[0].get("lib", {})
    signoff = {"rfbe_deflate.lef": macros[0].get("lef")}
    for corner, key in (("slow", "slow"), ("typ", "typical"), ("fast", "fast")):
        signoff[f"rfbe_deflate_{corner}.lib"] = libs.get(key)
    text = Path("flow/flow.mk").read_text()
    lef = re.search(r"FLOW_PARTITION_LEF=(\S+)", text)
    lib = re.search(r"FLOW_PARTITION_LIB=(\S+)", text)
    if not lef or not lib or "%CORNER%" not in lib.group(1):
        raise Failure("flow/flow.mk: no FLOW_PARTITION_LEF or FLOW_PARTITION_LIB with %CORNER%")
    flow = {"rfbe_deflate.lef": lef.group(1)}
    for corner in CORNERS:
        flow[f"rfbe_deflate_{corner}.lib"] = lib.group(1).replace("%CORNER%", corner)
    readers = {}
    for name in PARTITION_VIEWS:
        if not signoff[name]:
            raise Failure(f"signoff/rfbe_chip.toml: [[macro]] rfbe_deflate names no {name}")
        readers[name] = [("signoff/rfbe_chip.toml", Path(root) / signoff[name]),
                         ("flow/flow.mk", Path(root) / flow[name])]
    return readers


def rc_scales():
    text = Path("flow/kit.tcl").read_text()
    match = re.search(r"array set kit_rc_scale \{([^}]*)\}", text)
    if not match:
        raise Failure("flow/kit.tcl: no kit_rc_scale")
    words = match.group(1).split()
    scales = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    if sorted(scales) != sorted(CORNERS):
        raise Failure(f"flow/kit.tcl: kit_rc_scale holds {sorted(scales)}")
    return scales


def expected(level, out):
    """Every file that the handoff of a level must hold."""
    base = Path(out) / level
    files = [base / f"{level}.gds", base / f"{level}.lef", base / f"{level}.v", base / f"{level}_scan.txt",
             base / "parasitics.txt", base / "timing" / "summary.csv", base / "ir" / "summary.csv",
             base / "spare_cells.csv"]
    files += [base / f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [base / "timing" / "fill.txt"]
    for mode, _ in modes(level):
        files += [base / "timing" / f"{mode}_{corner}.txt" for corner in CORNERS]
        files += [base / "sdc" / f"{mode}_{corner}.sdc" for corner in CORNERS]
    for rail in RAILS:
        files += [base / "ir" / f"{rail}.png", base / "ir" / f"{rail}.png.legend.txt"]
    return files


# ---------------------------------------------------------------- helpers
def copy(source, target):
    source = Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        raise Failure(f"missing or empty file {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def session(script, environment, log, outputs):
    """One OpenROAD session; fails unless it ends cleanly and writes its outputs."""
    log.parent.mkdir(parents=True, exist_ok=True)
    for output in outputs:
        Path(output).unlink(missing_ok=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(OPENROAD + [script], env={**os.environ, **environment}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        raise Failure("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise Failure(f"{script} ran past {TIMEOUT} s, see {log}")
    if done.returncode != 0:
        tail = "\n".join(log.read_text().splitlines()[-8:])
        raise Failure(f"{script} ended with {done.returncode}, see {log}\n{tail}")
    for output in outputs:
        if not Path(output).is_file() or Path(output).stat().st_size == 0:
            raise Failure(f"{script} wrote no {output}, see {log}")
    return time.time() - start


def flow_environment(level, work):
    partition = work / "inputs" / "rfbe_deflate"
    return {
        "FLOW_LEVEL": level,
        "FLOW_OUT": str(work / level),
        "FLOW_BONDPAD_LEF": "build/rfbe_chip/bondpad_70x70.lef",
        "FLOW_PARTITION_LEF": str(partition / "rfbe_deflate.lef"),
        "FLOW_PARTITION_LIB": str(partition / "rfbe_deflate_%CORNER%.lib"),
        "FLOW_PARTITION_SCAN": str(partition / "scan_chains.txt"),
    }


# ---------------------------------------------------------------- inputs
# Every step reads a copy of the final files taken at the start, so that a
# layout run writing into build meanwhile cannot mix two runs in one package.
def input_names(level):
    names = ["final.odb", "final.v", "final.gds", "scan_chains.txt"]
    if level == "rfbe_deflate":
        names += [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
    return names


def snapshot(source, work):
    for level in LEVELS:
        folder = Path(source) / level
        odb = folder / "final.odb"
        # final.tcl writes the netlist after the database in one session
        if (folder / "final.v").is_file() and odb.is_file() and \
                (folder / "final.v").stat().st_mtime < odb.stat().st_mtime:
            raise Failure(f"{folder / 'final.v'} is older than {odb}: the level's final files are of two runs")
        same_sources(Path(source), level)
        target = work / "inputs" / level
        target.mkdir(parents=True, exist_ok=True)
        lines = []
        for name in input_names(level):
            copy(folder / name, target / name)
            lines.append(f"{digest(target / name)}  {folder / name}")
        (target / "sha256.txt").write_text("\n".join(lines) + "\n")
        say(f"{level} inputs copied from {folder}")


def same_sources(source, level):
    """The GDS must be of the current database, by content (fill_effect.py)."""
    try:
        fill_effect.same_sources(source, level)
    except fill_effect.Failure as error:
        raise Failure(str(error))


def unchanged(work, levels):
    """The source of every input must still match its copy, and every
    fill-effect file that the timing read its record."""
    failures = []
    records = [work / "inputs" / level / "sha256.txt" for level in LEVELS]
    records += [work / "inputs" / level / "fill_sha256.txt" for level in levels]
    for record in records:
        if not record.is_file():
            failures.append(f"missing file {record}")
            continue
        for line in record.read_text().splitlines():
            value, source = line.split("  ", 1)
            if not Path(source).is_file() or digest(source) != value:
                failures.append(f"{source} changed while the handoff ran")
    return failures


def given(work, level, name):
    return work / "inputs" / level / name


def say(text):
    print(f"handoff: {text}", flush=True)


# ---------------------------------------------------------------- parasitics
def scale_spef(source, target, scale):
    """Copies a SPEF with its capacitance unit scaled, as sign-off derives
    maximum and minimum RC from the nominal extraction."""
    with open(source) as reader, open(target, "w") as writer:
        for _ in range(60):
            line = reader.readline()
            match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$", line)
            if match:
                writer.write(f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n")
                shutil.copyfileobj(reader, writer, 1 << 22)
                return
            writer.write(line)
    Path(target).unlink()
    raise Failure(f"{source}: no *C_UNIT line in its header")


def spef_unit(path):
    with open(path) as handle:
        for _ in range(60):
            match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$", handle.readline())
            if match:
                return float(match.group(1))
    raise Failure(f"{path}: no *C_UNIT line in PF")


def parasitics(level, out, work, signoff):
    """One SPEF a corner: the sign-off run's where it timed this very
    database, else the flow's own extraction with sign-off's RC scaling."""
    base = Path(out) / level
    names = signoff_corners(level)
    scales = rc_scales()
    folder = Path(signoff)
    sources = {corner: folder / "parasitics" / f"{names[corner]}.spef" for corner in CORNERS}
    layout = folder / "layout" / "final.odb"
    finished = (folder / "report.json").is_file()
    if finished and all(path.is_file() for path in sources.values()) and layout.is_file() \
            and filecmp.cmp(layout, given(work, level, "final.odb"), shallow=False):
        for corner in CORNERS:
            if abs(spef_unit(sources[corner]) - scales[corner]) > 1e-6:
                raise Failure(f"{sources[corner]}: C_UNIT {spef_unit(sources[corner])}, kit_rc_scale {scales[corner]}")
            copy(sources[corner], base / f"{level}_{corner}.spef")
        say(f"{level} parasitics copied from {folder}/parasitics")
        return f"sign-off extraction in {folder}/parasitics"
    if not finished:
        reason = "are not from a finished run (no report.json)"
    elif not all(path.is_file() for path in sources.values()):
        reason = "lack a corner"
    else:
        reason = "are of another database"
    say(f"{level} sign-off parasitics in {folder} {reason}: extracting with flow/extract.tcl")
    (work / level).mkdir(parents=True, exist_ok=True)
    link = work / level / "final.odb"
    link.unlink(missing_ok=True)
    link.symlink_to(given(work, level, "final.odb").resolve())
    nominal = work / level / "reports" / "final.spef"
    seconds = session("flow/extract.tcl", {**flow_environment(level, work), "FLOW_STAGE": "final"},
                      work / level / "logs" / "extract.log", [nominal])
    if spef_unit(nominal) != 1.0:
        raise Failure(f"{nominal}: C_UNIT {spef_unit(nominal)}, not 1 PF")
    for corner in CORNERS:
        scale_spef(nominal, base / f"{level}_{corner}.spef", scales[corner])
    say(f"{level} extraction {seconds:.0f} s, capacitance scaled by {scales}")
    return "flow/extract.tcl on the final database, capacitance scaled by kit_rc_scale"


def spef_design(path):
    with open(path) as handle:
        for _ in range(60):
            match = re.match(r'^\*DESIGN\s+"([^"]+)"', handle.readline())
            if match:
                return match.group(1)
    raise Failure(f"{path}: no *DESIGN line in its header")


def same_extraction(first, second):
    """Two SPEF files that differ at most in their *DATE line."""
    with open(first) as one, open(second) as two:
        for left, right in itertools.zip_longest(one, two):
            if left != right and not (left and right and left.startswith("*DATE") and right.startswith("*DATE")):
                return False
    return True


# ---------------------------------------------------------------- metal fill
def fill_inputs(level, out, work, folder):
    """The fill-effect run's SPEF with grounded fill, one a corner, once it
    is shown to be of this final database and this GDS at full share."""
    folder = Path(folder).resolve()
    base = Path(out) / level
    names = ["fill_share.txt", "fill.rects", "bare.spef"] + [f"filled_{corner}.spef" for corner in CORNERS]
    for name in names:
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            raise Failure(f"missing or empty file {folder / name}")
    share = (folder / "fill_share.txt").read_text().strip()
    try:
        if float(share) != 1.0:
            raise Failure(f"{folder}/fill_share.txt: fill share {share}, not 1")
    except ValueError:
        raise Failure(f"{folder}/fill_share.txt: unparsed '{share}'")
    scales = rc_scales()
    for corner in CORNERS:
        spef = folder / f"filled_{corner}.spef"
        if spef_design(spef) != level:
            raise Failure(f"{spef}: design {spef_design(spef)}, not {level}")
        if abs(spef_unit(spef) - scales[corner]) > 1e-6:
            raise Failure(f"{spef}: C_UNIT {spef_unit(spef)}, kit_rc_scale {scales[corner]}")

    # The run keeps no record of its database, so its extraction without
    # fill must equal the packaged one of this database
    nominal = base / f"{level}_typ.spef"
    if not same_extraction(folder / "bare.spef", nominal):
        raise Failure(f"{folder}/bare.spef differs from {nominal}: the fill-effect run is of another database")

    # Nor of its GDS, so the fill is cut again from the snapshot's chip GDS
    rects = work / level / "fill.rects"
    rects.parent.mkdir(parents=True, exist_ok=True)
    try:
        fill_effect.fill_shapes(given(work, "rfbe_chip", "final.gds"), level, rects)
    except fill_effect.Failure as error:
        raise Failure(f"fill of {level}: {error}")
    if not filecmp.cmp(rects, folder / "fill.rects", shallow=False):
        raise Failure(f"{folder}/fill.rects differs from the fill over {level} in the snapshot's chip GDS "
                      f"({rects}): the fill-effect run is of another GDS")

    lines = [f"{digest(folder / name)}  {folder / name}" for name in names]
    (work / "inputs" / level / "fill_sha256.txt").write_text("\n".join(lines) + "\n")
    text = [f"# Written by scripts/handoff.py: SPEF read by the timing reports of {level}",
            f"folder {folder}",
            f"fill_share {share}",
            f"database bare.spef equals {level}_typ.spef of this package",
            f"gds fill.rects equals the fill over {level} in rfbe_chip.gds of this package",
            f"packaged {level}_slow.spef {level}_typ.spef {level}_fast.spef, without fill"]
    text += [f"timing {corner} {digest(folder / f'filled_{corner}.spef')} filled_{corner}.spef" for corner in CORNERS]
    (base / "timing").mkdir(parents=True, exist_ok=True)
    (base / "timing" / "fill.txt").write_text("\n".join(text) + "\n")
    say(f"{level} fill-effect run {folder} is of this database and GDS, fill share {share}")
    return {corner: folder / f"filled_{corner}.spef" for corner in CORNERS}


# ---------------------------------------------------------------- views
def finished_gds(path):
    """The chip's GDS must carry the seal ring and the metal fill."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        raise Failure(f"{path}: {len(top)} top cells")
    if not layout.has_cell("sealring"):
        raise Failure(f"{path}: no seal ring cell")
    filled = [str(layout.get_info(index)) for index in layout.layer_indexes()
              if layout.get_info(index).datatype == 22 and not top[0].begin_shapes_rec(index).at_end()]
    if not filled:
        raise Failure(f"{path}: no fill shapes (datatype 22)")
    return f"seal ring and fill on {len(filled)} layers"


def views(level, out, work, signoff):
    base = Path(out) / level
    base.mkdir(parents=True, exist_ok=True)
    copy(given(work, level, "final.gds"), base / f"{level}.gds")
    if level == "rfbe_chip":
        say(f"{level} GDS: {finished_gds(base / f'{level}.gds')}")
    copy(given(work, level, "final.v"), base / f"{level}.v")
    origin = parasitics(level, out, work, signoff)
    (base / "parasitics.txt").write_text(f"# Written by scripts/handoff.py: origin of the SPEF files\n{origin}\n")

    # The partition's views are the very files that the top reads, so they
    # are copied from the snapshot and never written again
    if level == "rfbe_deflate":
        for name in PARTITION_VIEWS:
            copy(given(work, level, name), base / name)
        say(f"{level} views copied from the snapshot: {', '.join(PARTITION_VIEWS)}")
        return
    sdc = dict(modes(level))["func"]
    for corner in CORNERS:
        environment = {**flow_environment(level, work), "HANDOFF_ODB": str(given(work, level, "final.odb")),
                       "HANDOFF_SPEF": str(base / f"{level}_{corner}.spef"), "HANDOFF_CORNER": corner,
                       "HANDOFF_SDC": " ".join(sdc), "HANDOFF_LIB": str(base / f"{level}_{corner}.lib")}
        outputs = [base / f"{level}_{corner}.lib"]
        if corner == "slow":
            environment["HANDOFF_LEF"] = str(base / f"{level}.lef")
            outputs.append(base / f"{level}.lef")
        log = work / level / "logs" / f"views_{corner}.log"
        seconds = session("flow/handoff_views.tcl", environment, log, outputs)
        undriven = re.findall(r"^HANDOFF: clock ports left undriven: (.*)$", log.read_text(), re.M)
        if not undriven:
            raise Failure(f"{log}: no line on the clock drivers")
        say(f"{level} views {corner} {seconds:.0f} s, clock ports taken out of set_driving_cell: {undriven[0] or 'none'}")


# ---------------------------------------------------------------- spare cells
# The package lists the spare cells of the database; their rules are said
# here and held by make own-spares, so that a broken rule does not stop it.
def spares(level, out, work):
    base = Path(out) / level
    base.mkdir(parents=True, exist_ok=True)
    facts = work / level / "spares.facts"
    facts.parent.mkdir(parents=True, exist_ok=True)
    facts.unlink(missing_ok=True)
    start = time.time()
    failures = []
    spare_cells.write_facts(given(work, level, "final.odb"), facts, failures)
    found = spare_cells.read_facts(facts, failures) if not failures else None
    if failures:
        raise Failure(f"spare cells of {level}: {failures[0]}")
    if found["design"] != level:
        raise Failure(f"{facts}: design {found['design']}, not {level}")
    rows = spare_cells.spare_rows(found)
    if not rows:
        raise Failure(f"{level}: no spare cells in {given(work, level, 'final.odb')}")
    spare_cells.write_list(rows, base / "spare_cells.csv")
    rules = []
    spare_cells.check(found, rules)
    verdict = "PASS" if not rules else f"FAIL on {len(rules)} counts, first: {rules[0]}"
    say(f"{level} spare cells {time.time() - start:.0f} s: {len(rows)} listed, rules {verdict}")


# ---------------------------------------------------------------- timing
def parse_timing(path):
    """Figures of a timing report; fails on a missing section or figure and
    on paths that disagree with the figures."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty file {path}")
    lines = path.read_text().splitlines()
    figures = {}
    sections = {}
    current = None
    for number, line in enumerate(lines, 1):
        head = re.match(r"^== (setup|hold) paths$", line)
        tail = re.match(r"^== end of (setup|hold) paths: (\d+)$", line)
        if head:
            current = head.group(1)
            sections[current] = {"slacks": [], "count": None}
        elif tail:
            if current != tail.group(1):
                raise Failure(f"{path}:{number}: section end without its start")
            sections[current]["count"] = int(tail.group(2))
            current = None
        elif current:
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                sections[current]["slacks"].append(float(match.group(1)))
        elif line.startswith("#") or re.match(r"^(odb|spef|sdc) \S", line):
            continue
        else:
            match = re.match(r"^(\w+) (none|-?\d+\.\d+|\d+)$", line)
            if not match or match.group(1) not in FIGURES:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            figures[match.group(1)] = match.group(2)
    for name in FIGURES:
        if name not in figures:
            raise Failure(f"{path}: no {name}")
    for kind in ("setup", "hold"):
        if kind not in sections or sections[kind]["count"] is None:
            raise Failure(f"{path}: no complete {kind} paths section")
        slacks = sections[kind]["slacks"]
        if len(slacks) != sections[kind]["count"]:
            raise Failure(f"{path}: {len(slacks)} {kind} paths, the section says {sections[kind]['count']}")
        worst = figures[f"{kind}_wns"]
        if worst == "none":
            if slacks:
                raise Failure(f"{path}: {kind} paths under a wns of none")
            continue
        if not slacks:
            raise Failure(f"{path}: no {kind} path under a wns of {worst}")
        if abs(slacks[0] - float(worst)) > 0.0015:
            raise Failure(f"{path}: worst {kind} path {slacks[0]:.4f} ns, {kind}_wns {worst}")
        failing = int(figures[f"{kind}_failing"])
        # A slack rounded to zero keeps its sign ("-0.0000" is below zero)
        if worst.startswith("-") != (failing > 0):
            raise Failure(f"{path}: {kind}_wns {worst} with {failing} failing endpoints")
    return figures


def timing(level, out, work, fill):
    base = Path(out) / level
    filled = fill_inputs(level, out, work, fill)
    (base / "sdc").mkdir(parents=True, exist_ok=True)
    rows = []
    for mode, files in modes(level):
        for corner in CORNERS:
            report = base / "timing" / f"{mode}_{corner}.txt"
            sdc = base / "sdc" / f"{mode}_{corner}.sdc"
            environment = {**flow_environment(level, work), "HANDOFF_ODB": str(given(work, level, "final.odb")),
                           "HANDOFF_SPEF": str(filled[corner]), "HANDOFF_CORNER": corner,
                           "HANDOFF_MODE": mode, "HANDOFF_SDC": " ".join(files), "HANDOFF_PATHS": str(PATHS),
                           "HANDOFF_REPORT": str(report), "HANDOFF_SDC_OUT": str(sdc)}
            seconds = session("flow/handoff_timing.tcl", environment,
                              work / level / "logs" / f"timing_{mode}_{corner}.log", [report, sdc])
            figures = parse_timing(report)
            rows.append({"level": level, "mode": mode, "corner": corner, **figures,
                         "spef": str(filled[corner]), "report": str(report)})
            say(f"{level} timing {mode} {corner} {seconds:.0f} s: setup {figures['setup_wns']} ns "
                f"({figures['setup_failing']} failing), hold {figures['hold_wns']} ns ({figures['hold_failing']} failing)")
    with open(base / "timing" / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SUMMARY)
        writer.writeheader()
        writer.writerows(rows)


# ---------------------------------------------------------------- scan
def scan(level, out, work):
    base = Path(out) / level
    dumps = {}
    for name in dict.fromkeys(("rfbe_deflate", level)):
        dumps[name] = work / name / "scan.dump"
        seconds = session("flow/handoff_scan.tcl", {**flow_environment(name, work), "HANDOFF_ODB": str(given(work, name, "final.odb")),
                          "HANDOFF_DUMP": str(dumps[name])}, work / name / "logs" / "scan_dump.log", [dumps[name]])
        say(f"{name} connectivity dump {seconds:.0f} s")
    try:
        chains, notes = handoff_scan.describe(dumps[level], base / f"{level}_scan.txt",
                                              dumps["rfbe_deflate"] if level != "rfbe_deflate" else None,
                                              given(work, level, "scan_chains.txt"))
    except handoff_scan.Broken as error:
        raise Failure(f"scan of {level}: {error}")
    for index, chain in chains.items():
        say(f"{level} scan chain {index}: {chain['scan_in']} to {chain['scan_out']}, length {chain['length']}")
    for note in notes:
        say(f"{level} scan: {note}")


# ---------------------------------------------------------------- IR
def read_voltages(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty file {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}:1: unparsed header {header}")
        for number, row in enumerate(reader, 2):
            try:
                points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unparsed line '{','.join(row)}'")
    if not points:
        raise Failure(f"{path}: no points")
    return points


def drop_picture(points, drops, output, title):
    """Worst drop of each 1/200 of the die's longer side, in ten steps of
    colour from blue (none) to red (the worst), rendered with KLayout."""
    import klayout.db as kdb
    import klayout.lay as klay

    xs = [x for _, x, _, _ in points]
    ys = [y for _, _, y, _ in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    step = max(x1 - x0, y1 - y0) / 200 or 1.0
    worst = max(drops) or 1e-12
    cells = {}
    for (_, x, y, _), drop in zip(points, drops):
        key = (int((x - x0) / step), int((y - y0) / step))
        cells[key] = max(cells.get(key, 0.0), drop)

    palette = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    layers = [layout.layer(index + 1, 0) for index in range(len(palette))]
    frame = layout.layer(20, 0)
    label = layout.layer(21, 0)
    size = round(step / layout.dbu)
    for (column, row), drop in cells.items():
        level = min(int(drop / worst * len(palette)), len(palette) - 1)
        top.shapes(layers[level]).insert(kdb.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
    width = (int((x1 - x0) / step) + 1) * size
    height = (int((y1 - y0) / step) + 1) * size
    top.shapes(frame).insert(kdb.Path([kdb.Point(0, 0), kdb.Point(width, 0), kdb.Point(width, height),
                                       kdb.Point(0, height), kdb.Point(0, 0)], 0))

    # Colour scale under the map, labelled in mV
    bar = width // len(palette)
    base = -height // 6
    for index in range(len(palette)):
        top.shapes(layers[index]).insert(kdb.Box(index * bar, base, (index + 1) * bar, base + height // 20))
        text = f"{index * worst / len(palette) * 1000:.2f}"
        top.shapes(label).insert(kdb.Text(text, kdb.Trans(kdb.Point(index * bar, base - height // 25))))
    top.shapes(label).insert(kdb.Text(f"{worst * 1000:.2f}", kdb.Trans(kdb.Point(width, base - height // 25))))
    top.shapes(label).insert(kdb.Text(title, kdb.Trans(kdb.Point(0, height + height // 25))))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", str(round(max(width, height) * layout.dbu / 60, 1)))
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour in enumerate(palette):
        props = klay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for source, colour in (("20/0", 0x000000), ("21/0", 0x000000)):
        props = klay.LayerPropertiesNode()
        props.source = f"{source}@{index + 1}"
        props.frame_color = colour
        props.fill_color = colour
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    pixels = 2000
    view.save_image(str(output), pixels, int(pixels * (height * 1.35) / width) + 40)
    with open(f"{output}.legend.txt", "w") as handle:
        handle.write(f"# Written by scripts/handoff.py: colours in {output}, worst drop in each "
                     f"{step:.2f} um square\n")
        for number, colour in enumerate(palette):
            low = number * worst / len(palette) * 1000
            high = (number + 1) * worst / len(palette) * 1000
            handle.write(f"#{colour:06x}  {low:8.3f} to {high:8.3f} mV\n")


def ir(level, out, folder, run, work):
    base = Path(out) / level / "ir"
    base.mkdir(parents=True, exist_ok=True)
    rows = []

    # A sign-off folder keeps the database that it analysed; a saved copy of
    # its IR folder alone cannot be held to the database
    layout = Path(folder).parent / "layout" / "final.odb"
    if layout.is_file():
        if not filecmp.cmp(layout, given(work, level, "final.odb"), shallow=False):
            raise Failure(f"{folder} analysed {layout}, which is not this final database")
        say(f"{level} IR analysed this final database ({layout})")
    else:
        say(f"{level} IR from {folder}, which keeps no database: not held to this final database")
    for rail in RAILS:
        source = Path(folder) / f"{rail}.voltage.csv"
        points = read_voltages(source)
        if rail == "VSS":
            drops = [voltage for _, _, _, voltage in points]
        else:
            drops = [SUPPLY_V - voltage for _, _, _, voltage in points]
        if min(drops) < -1e-6:
            raise Failure(f"{source}: a point beyond the {rail} supply ({min(drops) * 1000:.3f} mV)")
        # Of equal drops, a logic cell names the place before a filler
        worst = max(range(len(drops)), key=lambda index: (drops[index], not points[index][0].startswith("FILLER")))
        instance, x, y, _ = points[worst]

        # The sign-off log states the worst drop to three digits
        log = Path(folder) / f"{rail}.log"
        if log.is_file():
            match = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+)\s*V", log.read_text())
            if not match:
                raise Failure(f"{log}: no worst-case drop")
            if abs(float(match.group(1)) - drops[worst]) > 0.006 * max(drops[worst], 1e-6):
                raise Failure(f"{source}: worst drop {drops[worst]:.6g} V, {log} says {match.group(1)} V")
        drop_picture(points, drops, base / f"{rail}.png",
                     f"{level} {rail} drop in mV, worst {drops[worst] * 1000:.3f} mV, run {run}")
        rows.append({"level": level, "rail": rail, "supply_v": SUPPLY_V, "worst_drop_mv": f"{drops[worst] * 1000:.3f}",
                     "worst_drop_pct": f"{drops[worst] / SUPPLY_V * 100:.3f}",
                     "mean_drop_mv": f"{sum(drops) / len(drops) * 1000:.3f}", "instance": instance,
                     "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "points": len(points), "source": str(source)})
        say(f"{level} IR {rail}: worst drop {drops[worst] * 1000:.3f} mV ({drops[worst] / SUPPLY_V * 100:.3f}% of "
            f"{SUPPLY_V} V) at {instance} ({x:.1f}, {y:.1f})")
    with open(base / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=IR_SUMMARY)
        writer.writeheader()
        writer.writerows(rows)


# ---------------------------------------------------------------- constraints
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box for \S+\.$")
UNMATCHED = re.compile(r"not found|no .*match|matches nothing|no valid objects")


def read_constraints(level, out, work, mode, corner):
    """Reads one packaged SDC in OpenSTA with the package's netlist and
    Liberty and the kit's Liberty; returns its failures and its figures."""
    base = Path(out) / level
    sdc = base / "sdc" / f"{mode}_{corner}.sdc"
    needed = [sdc, base / f"{level}.v"]
    environment = {"HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner, "HANDOFF_VERILOG": str(base / f"{level}.v"),
                   "HANDOFF_SDC": str(sdc)}
    if level == "rfbe_chip":
        partition = Path(out) / "rfbe_deflate" / f"rfbe_deflate_{corner}.lib"
        needed.append(partition)
        environment["HANDOFF_PARTITION_LIB"] = str(partition)
    label = f"{level}/sdc/{sdc.name}"
    missing = [f"{label} cannot be read: missing or empty file {path}" for path in needed
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        return missing, {}
    log = work / "constraints" / level / f"{mode}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as handle:
            done = subprocess.run(STA + ["flow/handoff_sdc.tcl"], env={**os.environ, **environment}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        return ["sta is not on the path"], {}
    except subprocess.TimeoutExpired:
        return [f"{label}: sta ran past {TIMEOUT} s, see {log}"], {}

    failures, figures, boxes = [], {}, 0
    phase = None
    for number, line in enumerate(log.read_text().splitlines(), 1):
        where = f"{log}:{number}"
        marker = re.match(r"^HANDOFF-SDC (\w+)(?: (.*))?$", line)
        if marker and marker.group(1) == "error":
            failures.append(f"{where}: {label}: error in {phase}: {marker.group(2)}")
        elif marker:
            phase = marker.group(1)
        elif not line.strip():
            continue
        elif phase == "link" and BLACK_BOX.match(line) and any(
                fnmatch.fnmatchcase(BLACK_BOX.match(line).group(1), cell) for cell in PHYSICAL_CELLS):
            boxes += 1
        elif phase == "result" and re.match(r"^(clocks|setup_wns|hold_wns) (none|-?\d+\.\d+|\d+)$", line):
            name, value = line.split()
            figures[name] = value
        elif UNMATCHED.search(line):
            failures.append(f"{where}: {label}: unmatched object in {phase}: {line}")
        else:
            failures.append(f"{where}: {label}: unparsed line in {phase}: '{line}'")
    if phase != "end":
        failures.append(f"{log}: {label}: session stopped in {phase or 'its start'}")
    elif done.returncode != 0:
        failures.append(f"{log}: {label}: sta ended with {done.returncode}")
    elif sorted(figures) != ["clocks", "hold_wns", "setup_wns"]:
        failures.append(f"{log}: {label}: figures {sorted(figures)}")
    elif int(figures["clocks"]) == 0:
        failures.append(f"{log}: {label} defines no clock")
    figures["black_boxes"] = boxes
    return failures, figures


def check_constraints(level, out, work):
    failures = []
    for mode, _ in modes(level):
        for corner in CORNERS:
            found, figures = read_constraints(level, out, work, mode, corner)
            failures += found
            if not found:
                say(f"{level} sdc/{mode}_{corner}.sdc read by sta: {figures['clocks']} clocks, setup "
                    f"{figures['setup_wns']} ns and hold {figures['hold_wns']} ns on ideal wires, "
                    f"{figures['black_boxes']} pad-ring cell types linked as black boxes")
    return failures


# ---------------------------------------------------------------- manifest
def digest(path):
    return fill_effect.digest(path)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        raise Failure(f"git: {head.stderr.strip() or status.stderr.strip()}")
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), ("clean" if not changed else f"modified ({len(changed)} paths)")


def view_lines(out, root):
    """The partition's packaged views beside the files that the top reads."""
    lines = []
    present = [name for name in PARTITION_VIEWS if (Path(out) / "rfbe_deflate" / name).is_file()]
    if present:
        readers = partition_readers(root)
        for name in present:
            for reader, path in readers[name]:
                lines.append(f"view rfbe_deflate/{name} {digest(Path(out) / 'rfbe_deflate' / name)} {reader} {path} "
                             f"{digest(path) if path.is_file() else 'missing'}")
    return lines


def manifest(out, run, command, work, root):
    out = Path(out)
    head, tree = commit()
    sources = []
    for record in sorted(work.glob("inputs/*/*sha256.txt")):
        sources += [f"input {line}" for line in record.read_text().splitlines()]
    files = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines = ["# Written by scripts/handoff.py: sha256, bytes, commit and path of every file below, and the",
             "# partition's views beside the files that the top's sign-off configuration and flow read",
             f"commit {head}", f"tree {tree}", f"run {run}", f"command {command}"] + sources
    lines += view_lines(out, root)
    for path in files:
        lines.append(f"{digest(path)}  {path.stat().st_size:>12d}  {head[:12]}  {path.relative_to(out)}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    say(f"manifest of {len(files)} files at {head[:12]}, tree {tree}")


def check_views(out, root, listed, complete):
    """Each partition view of the package must be the file that the top
    reads, and with the partition checked every view must be listed."""
    failures = []
    if complete:
        for name, readers in partition_readers(root).items():
            for reader, path in readers:
                if (f"rfbe_deflate/{name}", reader, str(path)) not in listed:
                    failures.append(f"{out}/MANIFEST.txt: no view line for rfbe_deflate/{name} as {reader} reads it")
    for (name, reader, path), values in sorted(listed.items()):
        package = Path(out) / name
        path = Path(path)
        if not path.is_file():
            failures.append(f"missing file {path}, which {reader} reads")
        elif not package.is_file():
            failures.append(f"missing file {package}")
        elif not values[0] == values[1] == digest(package) == digest(path):
            failures.append(f"{package} differs from {path}, which {reader} reads")
    return failures


def check(out, levels, work, root):
    out = Path(out)
    failures = unchanged(work, levels) if levels else []
    for level in levels:
        for path in expected(level, out):
            if not path.is_file():
                failures.append(f"missing file {path}")
            elif path.stat().st_size == 0:
                failures.append(f"empty file {path}")
        if (out / level / "spare_cells.csv").is_file():
            failures += spare_cells.read_list(out / level / "spare_cells.csv")
        record = out / level / "timing" / "fill.txt"
        folder = re.search(r"^folder (\S+)$", record.read_text(), re.M) if record.is_file() else None
        for path in sorted((out / level / "timing").glob("*_*.txt")):
            try:
                parse_timing(path)
            except Failure as error:
                failures.append(str(error))
            # Every report must have read the SPEF with fill of its corner
            read = re.search(r"^spef (\S+)$", path.read_text(), re.M)
            corner = path.stem.split("_")[-1]
            if folder and (not read or read.group(1) != f"{folder.group(1)}/filled_{corner}.spef"):
                failures.append(f"{path} did not read {folder.group(1)}/filled_{corner}.spef")
    listing = out / "MANIFEST.txt"
    listed = set()
    if not listing.is_file():
        failures.append(f"missing file {listing}")
    else:
        views = {}
        for number, line in enumerate(listing.read_text().splitlines(), 1):
            if line.startswith("#") or re.match(r"^(commit|tree|run|command|input) ", line):
                continue
            view = re.match(r"^view (\S+) ([0-9a-f]{64}) (\S+) (\S+) ([0-9a-f]{64}|missing)$", line)
            if view:
                views[view.group(1, 3, 4)] = view.group(2, 5)
                continue
            match = re.match(r"^([0-9a-f]{64})  +(\d+)  ([0-9a-f]{12})  (.+)$", line)
            if not match:
                failures.append(f"{listing}:{number}: unparsed line '{line}'")
                continue
            path = out / match.group(4)
            listed.add(path)
            if not path.is_file():
                failures.append(f"missing file {path}")
            elif path.stat().st_size != int(match.group(2)) or digest(path) != match.group(1):
                failures.append(f"{path} differs from the manifest")
        for path in sorted(out.rglob("*")):
            if path.is_file() and path != listing and path not in listed:
                failures.append(f"{path} is not in the manifest")
        failures += check_views(out, root, views, "rfbe_deflate" in levels)
    for level in levels:
        failures += check_constraints(level, out, work)
    for failure in failures:
        print(f"handoff: FAIL {failure}")
    if failures:
        raise Failure(f"{len(failures)} checks failed")
    say(f"check PASS: {', '.join(levels) or 'no levels'}, manifest of {len(listed)} files")


# ---------------------------------------------------------------- document
def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines += [rule, "   " + " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + " ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule]
    return lines


def signed(value):
    return value if value == "none" else f"{float(value):+.3f}"


def total(value):
    return "0" if float(value) == 0 else f"{float(value):.3f}"


def document(path, out):
    out = Path(out)
    listing = (out / "MANIFEST.txt").read_text() if (out / "MANIFEST.txt").is_file() else ""
    found = {key: re.search(rf"^{key} (.+)$", listing, re.M) for key in ("commit", "tree", "run", "command")}
    missing = [key for key, match in found.items() if not match]
    if missing:
        raise Failure(f"{out}/MANIFEST.txt: no {', '.join(missing)} line")
    head, tree, run, command = (found[key] for key in ("commit", "tree", "run", "command"))
    run = run.group(1)
    command = command.group(1)
    origins = {}
    for level in LEVELS:
        text = (out / level / "parasitics.txt").read_text()
        origins[level] = "the sign-off run's extraction" if "sign-off" in text else "the flow's own extraction"
        record = out / level / "timing" / "fill.txt"
        if not record.is_file() or not re.search(r"^fill_share 1$", record.read_text(), re.M):
            raise Failure(f"{record}: no fill share of 1")
    blocks = {"run": textwrap.wrap(f"The tables were generated from run {run} by ``{command}`` at commit {head.group(1)[:12]}, "
                      f"working tree {tree.group(1)}. The packaged parasitics of ``rfbe_deflate`` are "
                      f"{origins['rfbe_deflate']} and those of ``rfbe_chip`` {origins['rfbe_chip']} of the final "
                      f"database, without metal fill. The timing sessions read the extraction of each level with the "
                      f"chip's metal fill taken as grounded metal, an upper bound on its capacitance, made by "
                      f"``make fill-effect`` on the same database and GDS at full share.", 78)}
    for level in LEVELS:
        with open(out / level / "timing" / "summary.csv", newline="") as handle:
            rows = list(csv.DictReader(handle))
        blocks[f"timing {level}"] = table(
            f"Timing of ``{level}`` with grounded metal fill, run {run}",
            ["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Failing", "Hold WNS (ns)", "Hold TNS (ns)", "Failing"],
            [[row["mode"], row["corner"], signed(row["setup_wns"]), total(row["setup_tns"]), row["setup_failing"],
              signed(row["hold_wns"]), total(row["hold_tns"]), row["hold_failing"]] for row in rows])
        chains = []
        text = (out / level / f"{level}_scan.txt").read_text()
        for match in re.finditer(r"^chain (\d+)\nscan_in (\S+)\nscan_out (\S+)\nlength (\d+)\ncells (\d+)", text, re.M):
            chains.append(list(match.groups()))
        if not chains:
            raise Failure(f"{out}/{level}/{level}_scan.txt: no chains")
        agree = len(re.findall(r"^# flow's .*: chain \d+ agrees", text, re.M))
        differ = re.findall(r"^# flow's .*: chain (\d+) (?:differs|not listed)", text, re.M)
        if differ:
            record = f"The traced order differs from the flow's stitching record in chains {', '.join(differ)}."
        elif agree == len(chains):
            record = "The traced order agrees with the flow's stitching record in every chain."
        else:
            record = "The traced order was not compared with the flow's stitching record."
        blocks[f"scan {level}"] = table(f"Scan chains of ``{level}``, run {run}",
                                        ["Chain", "Scan in", "Scan out", "Shift cycles", "Scan cells"], chains)
        blocks[f"scan {level}"] += ["", record]
    rows = []
    for level in LEVELS:
        with open(out / level / "ir" / "summary.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                rows.append([f"``{level}``", row["rail"], row["worst_drop_mv"], row["worst_drop_pct"],
                             row["mean_drop_mv"], f"({float(row['x_um']):.0f}, {float(row['y_um']):.0f})"])
    blocks["ir"] = table(f"Static IR drop, run {run}",
                         ["Level", "Rail", "Worst (mV)", "Worst (% of 1.2 V)", "Mean (mV)", "Worst at (um)"], rows)

    text = Path(path).read_text()
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. handoff begin {re.escape(name)}\n).*?(^\.\. handoff end {re.escape(name)}\n)",
                             re.M | re.S)
        if not pattern.search(text):
            raise Failure(f"{path}: no markers for {name}")
        body = "\n" + "\n".join(lines) + "\n\n"
        text = pattern.sub(lambda match: match.group(1) + body + match.group(2), text)
    Path(path).write_text(text)
    say(f"tables of {path} rewritten from {out}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("snapshot", "views", "spares", "timing", "scan", "ir", "manifest", "check",
                                         "check-sdc", "parse-timing", "rst"))
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/h_handoff")
    parser.add_argument("--from", dest="source", default="build", help="folder with a final folder of each level")
    parser.add_argument("--signoff", help="the level's sign-off folder, for its parasitics")
    parser.add_argument("--ir", help="folder with the sign-off command's NET.voltage.csv")
    parser.add_argument("--fill", help="the level's fill-effect folder, for its SPEF with metal fill")
    parser.add_argument("--root", default=".", help="folder against which the top's paths to the partition views are taken")
    parser.add_argument("--run", default="")
    parser.add_argument("--command", default="make handoff")
    parser.add_argument("--rst", help="document whose tables are rewritten")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    start = time.time()
    try:
        if arguments.step in ("views", "spares", "timing", "scan", "ir", "check-sdc") and not arguments.level:
            raise Failure(f"{arguments.step} needs --level")
        if arguments.step == "snapshot":
            snapshot(arguments.source, work)
        elif arguments.step == "views":
            views(arguments.level, arguments.out, work, arguments.signoff or f"build/signoff/{arguments.level}")
        elif arguments.step == "spares":
            spares(arguments.level, arguments.out, work)
        elif arguments.step == "timing":
            if not arguments.fill:
                raise Failure("timing needs --fill")
            timing(arguments.level, arguments.out, work, arguments.fill)
        elif arguments.step == "scan":
            scan(arguments.level, arguments.out, work)
        elif arguments.step == "ir":
            if not arguments.ir:
                raise Failure("ir needs --ir")
            ir(arguments.level, arguments.out, arguments.ir, arguments.run, work)
        elif arguments.step == "manifest":
            manifest(arguments.out, arguments.run, arguments.command, work, arguments.root)
        elif arguments.step == "check":
            check(arguments.out, arguments.levels, work, arguments.root)
        elif arguments.step == "check-sdc":
            failures = check_constraints(arguments.level, arguments.out, work)
            for failure in failures:
                print(f"handoff: FAIL {failure}")
            if failures:
                raise Failure(f"{len(failures)} failures in the constraint files")
        elif arguments.step == "parse-timing":
            for path in arguments.files:
                figures = parse_timing(path)
                say(f"{path}: " + ", ".join(f"{name} {figures[name]}" for name in FIGURES))
        elif arguments.step == "rst":
            document(arguments.rst, arguments.out)
    except Failure as error:
        print(f"handoff: FAIL {error}")
        return 1
    say(f"{arguments.step}{' ' + arguments.level if arguments.level else ''} done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
