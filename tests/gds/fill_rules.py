#!/usr/bin/env python3
# ============================================================================
# fill_rules.py : kit's metal filler rules on one layout
# ============================================================================
# Usage: fill_rules.py GDS TOP_CELL FOLDER
# The main deck holds MFil.a2 and MFil.c, the maximal deck MFil.a1, MFil.b
# and MFil.d. Any marker of these rules on Metal1 to Metal5 fails.
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULE = re.compile(r"M[1-5]Fil\.(a1|a2|b|c|d)$")
DECKS = {
    "main": ("ihp-sg13g2.drc", ["-rd", "no_feol=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
                                "-rd", "no_beol=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
                                "-rd", "tables=metal1 metaln metalnfiller"]),
    "maximal": ("rule_decks/sg13g2_maximal.drc", ["-rd", "fillerRules=true"]),
}
EXPECTED = {"main": {"a2", "c"}, "maximal": {"a1", "b", "d"}}


def fail(message):
    sys.exit(f"fill_rules: {message}")


def markers(report, top):
    """Markers by rule, and the rule names the report declares."""
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top or root.find("items") is None:
        fail(f"{report} is no report on {top}")
    declared = {entry.findtext("name").strip("'\"") for entry in root.iterfind("categories/category")}
    found = collections.Counter(item.findtext("category").strip("'\"") for item in root.iterfind("items/item"))
    return found, declared


def main():
    gds, top, folder = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve()
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
    if not gds.is_file():
        fail(f"no layout {gds}")
    folder.mkdir(parents=True, exist_ok=True)
    status = 0

    for name, (deck, options) in DECKS.items():
        if not (kit / deck).is_file():
            fail(f"no deck {kit / deck}")
        report = folder / f"{name}.lyrdb"
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(kit / deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                   "-rd", f"report={report}", "-rd", "threads=1", "-rd", f"log={folder / name}.deck.log"] + options
        with open(folder / f"{name}.log", "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        if run.returncode != 0 or not report.is_file():
            fail(f"the {name} deck stopped ({run.returncode}), see {folder / name}.log")

        # Each filler rule must be declared by the deck's own log, run or not broken
        found, declared = markers(report, top)
        text = (folder / f"{name}.log").read_text(errors="replace")
        for metal in range(1, 6):
            for rule in sorted(EXPECTED[name]):
                if f"M{metal}Fil.{rule}" not in text and f"M{metal}Fil.{rule}" not in declared:
                    fail(f"the {name} deck did not run M{metal}Fil.{rule}")
        broken = {rule: count for rule, count in found.items() if RULE.match(rule)}
        others = {rule: count for rule, count in found.items() if not RULE.match(rule)}
        for rule, count in sorted(broken.items()):
            print(f"fill_rules: {name:8s} {rule:10s} {count:6d}")
        if others:
            print(f"fill_rules: {name:8s} not judged here: " + ", ".join(f"{rule} {count}" for rule, count in sorted(others.items())))
        if broken:
            status = 1
        else:
            print(f"fill_rules: {name:8s} no filler marker")
    return status


if __name__ == "__main__":
    sys.exit(main())
