#!/usr/bin/env python3
# ============================================================================
# summary.py : short report of a level's placed stages
# ============================================================================
"""Usage: summary.py LEVEL STAGE [STAGE ...]. Reads the reports that
timing.tcl and report_floorplan.tcl wrote for each stage. A missing report
or an unreadable figure stops it with an error."""

import glob
import json
import re
import sys

MODES = ("func", "bist", "shift")


def timing(path):
    figures = {"groups": {}, "latency": {}, "paths": []}
    with open(path) as handle:
        text = handle.read()
    header = re.match(r"^# Written by flow/timing\.tcl: .*, ([A-Za-z ()']+parasitics[A-Za-z ()']*)\n", text)
    if not header:
        raise SystemExit(f"summary: no parasitics named in the first line of {path}")
    figures["parasitics"] = header.group(1)
    for line in text.splitlines():
        match = re.match(r"^(wns|tns|hold_wns|hold_tns|unmatched_constraints|sdc|clock_nets_over_fanout) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = re.match(r"^group (\S+) setup (\S+) hold (\S+)$", line)
        if match:
            figures["groups"][match.group(1)] = (match.group(2), match.group(3))
        match = re.match(r"^latency (\S+) (\S+) (\S+)$", line)
        if match:
            figures["latency"][match.group(1)] = (match.group(2), match.group(3))
        match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained", line)
        if match:
            figures["unconstrained"] = match.group(1)
    for key in ("wns", "tns", "hold_wns", "hold_tns", "unmatched_constraints"):
        if key not in figures:
            raise SystemExit(f"summary: no {key} in {path}")
    # Setup paths: start, end, group and slack of each
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "Path Type: max" not in block:
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \(", block, re.M)
        if start and end and group and slack:
            figures["paths"].append((float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1)))
    return figures


def read_stage(base, stage):
    with open(f"{base}/reports/{stage}_floorplan.json") as handle:
        facts = json.load(handle)
    runs = {}
    for path in sorted(glob.glob(f"{base}/reports/{stage}_*_*.timing.txt")):
        match = re.search(rf"/{re.escape(stage)}_([a-z]+)_([a-z]+)\.timing\.txt$", path)
        if match:
            runs[(match.group(1), match.group(2))] = timing(path)
    if not any(mode == "func" and corner == "slow" for mode, corner in runs):
        raise SystemExit(f"summary: no slow-corner func timing for {stage}")
    return facts, runs


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    level, stages = sys.argv[1], sys.argv[2:]
    base = f"build/{level}"
    data = {stage: read_stage(base, stage) for stage in stages}
    first = data[stages[0]][0]
    die, core = first["die"], first["core"]

    print(f"# Written by flow/summary.py from {base}/reports ({', '.join(stages)})")
    for stage in stages:
        kinds = sorted({figures["parasitics"] for figures in data[stage][1].values()})
        print(f"{level}, {stage}: timing with {' and '.join(kinds)}")
    if level != "rfbe_deflate":
        print("The partition is timed by its own views, written from its final database.")
    print()
    print("Area")
    print(f"  die    {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    print(f"  core   {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core) / 1e6:.3f} mm2")
    print(f"  {'stage':18s} {'cells':>8s} {'cell mm2':>9s} {'macros':>7s} {'macro mm2':>10s} {'level use':>10s}")
    for stage in stages:
        facts = data[stage][0]
        macro_area = sum(area(macro["box"]) for macro in facts["macros"])
        use = 100 * (facts["cell_area_um2"] + macro_area) / area(facts["core"])
        print(f"  {stage:18s} {facts['cell_count']:8d} {facts['cell_area_um2'] / 1e6:9.3f} "
              f"{len(facts['macros']):7d} {macro_area / 1e6:10.3f} {use:9.1f}%")
    print()
    print("Timing (ns)")
    print(f"  {'stage':18s} {'mode':6s} {'corner':6s} {'wns':>8s} {'tns':>10s} {'hold wns':>9s} {'hold tns':>10s} "
          f"{'unconstr.':>9s} {'unmatched':>9s}")
    for stage in stages:
        runs = data[stage][1]
        for mode in MODES:
            for corner in ("slow", "typ", "fast"):
                figures = runs.get((mode, corner))
                if figures is None:
                    continue
                print(f"  {stage:18s} {mode:6s} {corner:6s} {figures['wns']:>8s} {figures['tns']:>10s} "
                      f"{figures['hold_wns']:>9s} {figures['hold_tns']:>10s} {figures.get('unconstrained', '0'):>9s} "
                      f"{figures['unmatched_constraints']:>9s}")
    print()
    last = stages[-1]
    runs = data[last][1]
    print(f"Path groups at {last}, worst setup and hold slack (ns)")
    for (mode, corner), figures in sorted(runs.items()):
        for group, (setup, hold) in figures["groups"].items():
            print(f"  {mode:6s} {corner:6s} {group:16s} setup {setup:>8s}  hold {hold:>8s}")
    latencies = [(mode, corner, figures) for (mode, corner), figures in sorted(runs.items()) if figures["latency"]]
    if latencies:
        print()
        print(f"Clock latency at {last}, earliest and latest register (ns)")
        for mode, corner, figures in latencies:
            for clock, (early, late) in figures["latency"].items():
                print(f"  {mode:6s} {corner:6s} {clock:12s} {early:>7s} {late:>7s}")
            print(f"  {mode:6s} {corner:6s} clock nets over a fanout of 8: {figures.get('clock_nets_over_fanout', '?')}")
    print()
    print(f"Worst setup paths at {last}, func, slow corner")
    for slack, group, start, end in sorted(runs[("func", "slow")]["paths"])[:5]:
        print(f"  {slack:7.3f}  {group:14s} {start} -> {end}")
    print()
    facts = data[last][0]
    print("Scan")
    print(f"  scan cells {facts['scan_cells']}, on chains {facts['scan_cells_chained']}")
    for chain in facts["chains"]:
        print(f"  chain {chain['index']}  {chain['input']} -> {chain['output']}  length {chain['length']}"
              f"  lockups {chain['lockups']}  {chain['error'] or 'traced'}")
    print()
    print("Stage times (s)")
    reports = {}
    for path in sorted(glob.glob(f"{base}/logs/*.time")):
        with open(path) as handle:
            name, seconds = handle.read().split()[:2]
        match = re.match(r"^(.+?)_(timing_.*|floorplan_report|picture)$", name)
        if match:
            reports[match.group(1)] = reports.get(match.group(1), 0) + int(seconds)
        else:
            print(f"  {name:28s} {int(seconds):5d}")
    for stage, seconds in sorted(reports.items()):
        print(f"  {stage + ' reports':28s} {seconds:5d}")


if __name__ == "__main__":
    main()
