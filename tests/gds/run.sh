#!/bin/bash
# ============================================================================
# run.sh : bond pad exit side and strict antenna checks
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
exit $status
