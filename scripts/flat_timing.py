#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat chip timing against each level's own
# ============================================================================
"""Times rfbe_chip with the routed netlist and parasitics of rfbe_deflate
under u_core/u_deflate, one OpenSTA session for each mode and corner, and
sets the slack beside each level's own final timing report. Exits 1 on
negative flat slack, a missing file, a failed or timed-out session or a line
that cannot be read."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = "u_core/u_deflate"
NUMBER = r"-?\d+(?:\.\d+)?"
KEYS = ("wns", "tns", "hold_wns", "hold_tns")

FIGURE = re.compile(rf"^(?:(session) (\w+) (\w+)"
                    r"|(partition_cells|unmatched_constraints|unannotated_loaded_drivers|partially_annotated_drivers) (\d+)"
                    rf"|(wns) worst slack max ({NUMBER})|(tns) tns max ({NUMBER})"
                    rf"|(hold_wns) worst slack min ({NUMBER})|(hold_tns) tns min ({NUMBER})|(end))$")
# Pad-ring cells without a timing view are linked as black boxes
BLACK_BOX = re.compile(r"module (bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+) not found\. Creating black box")


def read_figures(folder, mode, corner, failures):
    """Figures of one session, after its log has been checked."""
    log, path = folder / "session.log", folder / "figures.txt"
    for item in (log, path):
        if not item.is_file():
            failures.append(f"missing file {item}")
            return None
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|Warning)", line) and not BLACK_BOX.search(line):
            failures.append(f"{log}: {line}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = FIGURE.match(line)
        if not match:
            failures.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        key, *values = [group for group in match.groups() if group is not None]
        if key == "session" and values != [mode, corner]:
            failures.append(f"{path}: written for {' '.join(values)}")
        figures[key] = float(values[0]) if key not in ("session", "end") else True
    missing = [key for key in KEYS + ("partition_cells", "unmatched_constraints", "unannotated_loaded_drivers",
                                      "partially_annotated_drivers", "end") if key not in figures]
    if missing:
        failures.append(f"{path}: no {', '.join(missing)}")
        return None
    if figures["partition_cells"] == 0:
        failures.append(f"{mode} {corner}: {INSTANCE} holds no cell, so the partition's netlist was not linked")
    for key, where in (("unmatched_constraints", "sdc.log"), ("unannotated_loaded_drivers", "unannotated.txt"),
                       ("partially_annotated_drivers", "annotation.log")):
        if figures[key]:
            failures.append(f"{mode} {corner}: {int(figures[key])} {key.replace('_', ' ')}, see {folder / where}")
    return figures


def read_own(path, mode, corner, failures):
    """wns, tns and hold_wns of a level's own report (flow/timing.tcl)."""
    if not path.is_file():
        failures.append(f"missing file {path}")
        return None
    lines = path.read_text().splitlines()
    if not lines or not re.search(rf"mode {mode}, {corner} corner", lines[0]):
        failures.append(f"{path}:1: unparsed line '{lines[0] if lines else ''}'")
    figures = {}
    for number, line in enumerate(lines, 1):
        key = line.split(" ")[0]
        if key in ("wns", "tns", "hold_wns"):
            if re.fullmatch(rf"{key} {NUMBER}", line):
                figures[key] = float(line.split()[1])
            else:
                failures.append(f"{path}:{number}: unparsed line '{line}'")
    if len(figures) < 3:
        failures.append(f"{path}: no {', '.join(key for key in KEYS[:3] if key not in figures)}")
        return None
    return figures


def run_session(args, mode, corner):
    folder = args.out / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    chip, partition = args.chip.absolute(), args.partition.absolute()
    environment = {**os.environ, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_INSTANCE": INSTANCE,
                   "FLAT_OUT": str(folder.absolute()), "FLAT_THREADS": str(args.threads),
                   "FLAT_SDC": str((args.sdc / f"{mode}.sdc").absolute()),
                   "FLAT_CHIP_NETLIST": str(chip / "final.v"), "FLAT_CHIP_SPEF": str(chip / f"final_{corner}.spef"),
                   "FLAT_PARTITION_NETLIST": str(partition / "final.v"),
                   "FLAT_PARTITION_SPEF": str(partition / f"final_{corner}.spef")}
    with open(folder / "session.log", "w") as handle:
        try:
            done = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")], cwd=ROOT,
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            return done.returncode
        except FileNotFoundError:
            return "no sta on the path"
        except subprocess.TimeoutExpired:
            return f"a time-out after {args.timeout} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--chip", type=Path, default=Path("build/rfbe_chip"), help="build folder of the top")
    parser.add_argument("--partition", type=Path, default=Path("build/rfbe_deflate"), help="build folder of the partition")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/rfbe_chip"), help="folder of the top's MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--sessions", type=Path, help="sessions written before, read instead of running new ones")
    parser.add_argument("--out", type=Path, default=Path("build/own/flat_timing"))
    args = parser.parse_args()
    sessions = args.sessions or args.out
    failures = []
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]

    # ---------------------------------------------------------------- sessions
    ran = args.sessions is not None
    if not args.sessions:
        inputs = [args.chip / "final.v", args.partition / "final.v"] + [args.sdc / f"{mode}.sdc" for mode in args.modes]
        inputs += [folder / f"final_{corner}.spef" for folder in (args.chip, args.partition) for corner in args.corners]
        missing = [path for path in inputs if not path.is_file()]
        failures += [f"missing file {path}" for path in missing]
        if not missing:
            ran = True
            with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                codes = dict(zip(jobs, pool.map(lambda job: run_session(args, *job), jobs)))
            for (mode, corner), code in codes.items():
                if code != 0:
                    failures.append(f"{mode} {corner}: the session ended with {code}, see {args.out}/{mode}_{corner}/session.log")

    # ---------------------------------------------------------------- figures
    rows = []
    for mode, corner in jobs:
        flat = read_figures(sessions / f"{mode}_{corner}", mode, corner, failures) if ran else None
        chip = read_own(args.chip / "reports" / f"final_{mode}_{corner}.timing.txt", mode, corner, failures)
        partition = read_own(args.partition / "reports" / f"final_{mode}_{corner}.timing.txt", mode, corner, failures)
        if flat:
            for key in ("wns", "hold_wns"):
                if flat[key] < 0:
                    failures.append(f"{mode} {corner}: flat {key} {flat[key]:.3f} ns")
        row = [mode, corner]
        for figures in (flat, chip, partition):
            row += [f"{figures[key]:.3f}" if figures else "-" for key in KEYS[:3]]
        rows.append(row)

    # ---------------------------------------------------------------- report
    header = ["mode", "corner"] + [f"{level}_{key}" for level in ("flat", "top", "part") for key in KEYS[:3]]
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    lines = [f"Flat timing of rfbe_chip with {args.partition / 'final.v'} under {INSTANCE}, slack in ns",
             "Propagated clocks, derates 0.95 early and 1.05 late, each corner's final_CORNER.spef of both levels", ""]
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) if k < 2 else text.rjust(width)
                               for k, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines += [f"FAIL {item}" for item in failures]
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
