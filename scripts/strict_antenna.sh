#!/bin/bash
# ============================================================================
# strict_antenna.sh : kit antenna deck, diodes counted per layer
# ============================================================================
# Usage: strict_antenna.sh GDS TOP_CELL REPORT_FOLDER
set -euo pipefail

# KLayout takes a relative report path from the layout's folder
gds=$(realpath -m "$1")
top=$2
folder=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}

fail() { echo "strict_antenna: $*" >&2; exit 1; }
command -v klayout > /dev/null || fail "no klayout on PATH"
[[ -s $gds ]] || fail "no layout $gds"
[[ -s $decks/antenna.drc ]] || fail "no antenna deck in $decks"
mkdir -p "$folder"
report=$folder/antenna.lyrdb
rm -f "$report"

# ---------------------------------------------------------------- strict deck
# The stock deck lets a diode protect every layer of its net, even one that
# only a higher metal joins. Here a layer's area counts unless a diode is on
# the net already at that layer, so nets across the partition's edge show up.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$folder/strict_antenna.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$edit" "$folder/strict_antenna.drc" || fail "the kit's deck has changed: no '$edit' after the edits"
done

# ---------------------------------------------------------------- run
klayout -b -r "$folder/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" -rd log="$folder/antenna.log" > "$folder/run.log" 2>&1 ||
  fail "klayout stopped, see $folder/run.log"
grep -q "Ant.b" "$report" 2> /dev/null || fail "no readable report with the Ant rules in $report"

# ---------------------------------------------------------------- verdict
python3 - "$report" "$top" <<'EOF'
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

report, top = sys.argv[1:]
root = ElementTree.parse(report).getroot()
if root.findtext("top-cell") != top or root.find("items") is None:
    sys.exit(f"strict_antenna: {report} is no report on {top}")
rules = [entry.findtext("name") for entry in root.iterfind("categories/category")]
if not any(rule.startswith("Ant.b") for rule in rules):
    sys.exit(f"strict_antenna: {report} declares no Ant.b rule")
found, places = collections.Counter(), collections.defaultdict(set)
for item in root.iterfind("items/item"):
    rule = item.findtext("category").strip("'\"")
    found[rule] += 1
    points = [tuple(map(float, pair)) for pair in re.findall(r"(-?[\d.]+),(-?[\d.]+)", " ".join(value.text or "" for value in item.iterfind("values/value")))]
    if points:
        xs, ys = zip(*points)
        places[rule].add(f"({(min(xs) + max(xs)) / 2:.1f}, {(min(ys) + max(ys)) / 2:.1f})")
for rule, count in sorted(found.items()):
    print(f"strict_antenna: {rule:16s} {count:6d}  {' '.join(sorted(places[rule])[:6])}")
print(f"strict_antenna: {len(rules)} rules, {sum(found.values())} markers on {top}")
sys.exit(1 if found else 0)
EOF
