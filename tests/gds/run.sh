#!/bin/bash
# ============================================================================
# run.sh : bond pad, strict antenna and metal fill checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
folder=${1:-build/tests/gds}
rm -rf "$folder"
mkdir -p "$folder"
status=0
python=${PYTHON_EXE:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# A bond pad turned away from its I/O cell has no exit metal
python3 flow/bondpad_lef.py 70 bondpad_70x70 > "$folder/bondpad_70x70.lef"
for case in "N 0" "S 1"; do
  read -r orientation expected <<< "$case"
  bash tests/gds/bondpad_case.sh "$orientation" > "$folder/bondpad_$orientation.def"
  $python flow/gds.py --def "$folder/bondpad_$orientation.def" --out "$folder/bondpad_$orientation.gds" \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --lef "$kit/sg13g2_io/lef/sg13g2_io.lef" \
    --lef "$folder/bondpad_70x70.lef" --gds "$kit/sg13g2_io/gds/sg13g2_io.gds" --bondpad bondpad_70x70 \
    > "$folder/bondpad_$orientation.log" 2>&1
  result=$?
  if [[ $expected == 1 && $result == 1 ]] && grep -q "meet no I/O cell on their exit side" "$folder/bondpad_$orientation.log"; then
    echo "PASS  bond pad in $orientation is refused"
  elif [[ $expected == 0 && $result == 0 ]]; then
    echo "PASS  bond pad in $orientation is drawn"
  else
    echo "FAIL  bond pad in $orientation: exit $result, see $folder/bondpad_$orientation.log"
    status=1
  fi
done

# 300 um of Metal1 on a 0.2 um2 gate is a ratio of 300, over the limit of 200
for case in "long 300 1" "short 20 0"; do
  read -r name length expected <<< "$case"
  $python tests/gds/antenna_case.py "$folder/$name.gds" "$length" || exit 1
  ANTENNA_THREADS=1 bash scripts/strict_antenna.sh "$folder/$name.gds" antenna_case "$folder/$name" > "$folder/$name.log" 2>&1
  result=$?
  if [[ $expected == 1 && $result == 1 ]] && grep -q "Ant.b_Metal1 *1 " "$folder/$name.log"; then
    echo "PASS  $name wire fails with Ant.b_Metal1"
  elif [[ $expected == 0 && $result == 0 ]]; then
    echo "PASS  $name wire passes"
  else
    echo "FAIL  $name wire: exit $result, see $folder/$name.log"
    status=1
  fi
done

# Fill of a routed block meets the filler rules, drops the pieces that a
# diagonal jog narrows, and lifts every metal past 35%; a broken fill fails
$python tests/cases/fill/fill_case.py "$folder/fill_routed.gds" routed || exit 1
$python flow/fill.py "$folder/fill_routed.gds" "$folder/fill_filled.gds" > "$folder/fill.log" 2>&1
result=$?
low=$(awk '$1 == "fill:" && $2 ~ /^Metal[1-5]$/ && NF == 4 && $4 < 35 {print $2}' "$folder/fill.log")
rows=$(awk '$1 == "fill:" && $2 ~ /^Metal[1-5]$/ && NF == 4' "$folder/fill.log" | wc -l)
if [[ $result != 0 || $rows != 5 || -n $low ]]; then
  echo "FAIL  fill of the routed block: exit $result, ${low:-no layer} under 35%, see $folder/fill.log"
  status=1
elif ! grep -Eq "Metal2 +[0-9]+ pieces, [1-9][0-9]* dropped" "$folder/fill.log"; then
  echo "FAIL  fill of the routed block dropped no jogged Metal2 piece, see $folder/fill.log"
  status=1
elif $python tests/gds/fill_rules.py "$folder/fill_filled.gds" fill_case "$folder/fill_filled" > "$folder/fill_filled.log" 2>&1; then
  echo "PASS  fill of the routed block meets the filler rules"
else
  echo "FAIL  fill of the routed block, see $folder/fill_filled.log"
  status=1
fi

$python tests/cases/fill/fill_case.py "$folder/fill_bad.gds" bad || exit 1
$python tests/gds/fill_rules.py "$folder/fill_bad.gds" fill_case "$folder/fill_bad" > "$folder/fill_bad.log" 2>&1
result=$?
missing=""
for rule in a1 a2 b c d; do
  grep -Eq "M2Fil\.$rule +1$" "$folder/fill_bad.log" || missing+=" M2Fil.$rule"
done
if [[ $result == 1 && -z $missing ]]; then
  echo "PASS  broken fill fails M2Fil.a1, a2, b, c and d"
else
  echo "FAIL  broken fill: exit $result, not found:${missing:- none}, see $folder/fill_bad.log"
  status=1
fi
exit $status
