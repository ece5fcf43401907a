#!/usr/bin/env python3
# ============================================================================
# summary.py : short report of one placed stage
# ============================================================================

import glob
import json
import os
import re
import sys


def timing(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(wns|tns|hold_wns|unmatched_constraints|sdc) (\S+)", line)
            if match:
                figures[match.group(1)] = match.group(2)
            match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained", line)
            if match:
                figures["unconstrained"] = match.group(1)
    return figures


def groups(path):
    """Worst slack of each path group among the reported paths."""
    worst = {}
    group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Path Group: (.+)", line)
            if match:
                group = match.group(1).strip()
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \(", line)
            if match and group:
                worst[group] = min(worst.get(group, 1e9), float(match.group(1)))
    return worst


def main():
    level, stage = sys.argv[1:3]
    base = f"build/{level}"
    with open(f"{base}/reports/{stage}_floorplan.json") as handle:
        facts = json.load(handle)
    die, core = facts["die"], facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])

    print(f"# Written by flow/summary.py from build/{level}/reports/{stage}_*")
    print(f"{level}, stage {stage}. Timing uses the slow corner with placement parasitics, so")
    print("its figures are estimates; the top times the partition by its own estimated view.")
    print()
    print("Area")
    print(f"  die                     {die[2] - die[0]:10.2f} x {die[3] - die[1]:.2f} um")
    print(f"  core                    {core[2] - core[0]:10.2f} x {core[3] - core[1]:.2f} um, {core_area / 1e6:.3f} mm2")
    print(f"  standard cells          {facts['cell_count']:10d}, {facts['cell_area_um2'] / 1e6:.3f} mm2")
    print(f"  macros and partition    {len(facts['macros']):10d}, {macro_area / 1e6:.3f} mm2")
    print(f"  utilization (level)     {100 * (facts['cell_area_um2'] + macro_area) / core_area:10.1f} %")
    print()
    print("Timing")
    for path in sorted(glob.glob(f"{base}/reports/{stage}_*.timing.txt")):
        mode = path.rsplit("_", 1)[1].split(".")[0]
        figures = timing(path)
        print(f"  {mode:6s} wns {figures.get('wns', '?'):>8s} ns  tns {figures.get('tns', '?'):>10s} ns  "
              f"hold wns {figures.get('hold_wns', '?'):>8s} ns  unconstrained {figures.get('unconstrained', '0')}"
              f"  unmatched {figures.get('unmatched_constraints', '?')}  ({figures.get('sdc', '?')})")
        for group, slack in sorted(groups(path).items(), key=lambda item: item[1]):
            print(f"         {group:14s} worst reported setup slack {slack:8.3f} ns")
    print()
    print("Scan")
    print(f"  scan cells {facts['scan_cells']}, on chains {facts['scan_cells_chained']}")
    for chain in facts["chains"]:
        print(f"  chain {chain['index']}  {chain['input']} -> {chain['output']}  length {chain['length']}"
              f"  lockups {chain['lockups']}  {chain['error'] or 'traced'}")
    print()
    print("Stage times")
    for path in sorted(glob.glob(f"{base}/logs/*.time")):
        with open(path) as handle:
            print("  " + handle.read().strip())


if __name__ == "__main__":
    main()
