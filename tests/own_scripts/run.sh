#!/usr/bin/env bash
# ============================================================================
# run.sh : own sign-off scripts on small good and bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/own_scripts
work=$(mktemp -d /tmp/own_scripts.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# A case: its name, the exit code expected, the start of the line that must
# name the result, and the command
case_run() {
  local name=$1 expect=$2 line=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -ne "$expect" ]; then
    failed=$((failed + 1)); echo "FAIL $name: exit $code, expected $expect"; tail -5 "$work/$name.log"
  elif ! grep -qF -- "$line" "$work/$name.log"; then
    failed=$((failed + 1)); echo "FAIL $name: no line '$line'"; tail -5 "$work/$name.log"
  else
    passed=$((passed + 1)); echo "PASS $name"
  fi
}

# ---------------------------------------------------------------- flat timing
flat() {
  python3 scripts/flat_timing.py --modes func --corners slow --out "$work/flat" "$@"
}
timing=$cases/flat_timing
case_run flat_good             0 "flat timing: PASS" \
  flat --sessions $timing/good --chip $timing/rfbe_chip --partition $timing/rfbe_deflate
case_run flat_negative_slack   1 "FAIL func slow: flat wns -0.120 ns" \
  flat --sessions $timing/negative --chip $timing/rfbe_chip --partition $timing/rfbe_deflate
case_run flat_unparsed_figure  1 "figures.txt:8: unparsed line 'hold_wns worst slack min INF'" \
  flat --sessions $timing/unparsed --chip $timing/rfbe_chip --partition $timing/rfbe_deflate
case_run flat_session_error    1 "session.log: Error:" \
  flat --sessions $timing/error --chip $timing/rfbe_chip --partition $timing/rfbe_deflate
case_run flat_unparsed_report  1 "final_func_slow.timing.txt:5: unparsed line 'hold_wns '" \
  flat --sessions $timing/good --chip $timing/rfbe_chip --partition $timing/unparsed_report
case_run flat_missing_report   1 "FAIL missing file $timing/missing/reports/final_func_slow.timing.txt" \
  flat --sessions $timing/good --chip $timing/missing --partition $timing/rfbe_deflate
case_run flat_missing_netlist  1 "FAIL missing file $timing/rfbe_chip/final.v" \
  flat --chip $timing/rfbe_chip --partition $timing/rfbe_deflate

# ---------------------------------------------------------------- current density
density() {
  python3 scripts/current_density.py --shapes $cases/current_density/grid.shapes --out "$work/density" "$@"
}
case_run density_good          0 "no limit stated" density $cases/current_density/good
case_run density_over          1 "FAIL Metal1 of VDD at (10, 0)-(18, 0): 0.4600 mA over 0.4400 mA" \
  density $cases/current_density/over
case_run density_unparsed      1 "VDD.current.csv:5: unparsed line" density $cases/current_density/unparsed
case_run density_missing       1 "FAIL missing file $cases/current_density/missing/NET.current.csv" \
  density $cases/current_density/missing

# ---------------------------------------------------------------- utilization
utilization() {
  python3 scripts/utilization.py --out "$work/utilization" --facts "$@"
}
facts=$cases/utilization
case_run utilization_good      0 "flat utilization %    84.97" utilization $facts/rfbe_chip.facts $facts/rfbe_deflate.facts
case_run utilization_unparsed  1 "unparsed.facts:4: unparsed line" utilization $facts/unparsed.facts $facts/rfbe_deflate.facts
case_run utilization_missing   1 "FAIL missing file $facts/missing.facts" utilization $facts/rfbe_chip.facts $facts/missing.facts

# ---------------------------------------------------------------- block in chip
python=${PYTHON_EXE:-python3}
$python $cases/block_in_chip/gen_layouts.py "$work"
case_run block_in_chip_good    0 "block_in_chip: PASS" \
  $python scripts/block_in_chip.py "$work/chip_good.gds" "$work/block.gds" blk "$work/block_good.txt"
case_run block_in_chip_moved   1 "block_in_chip: FAIL layers 10/0 differ" \
  $python scripts/block_in_chip.py "$work/chip_moved.gds" "$work/block.gds" blk "$work/block_moved.txt"
case_run block_in_chip_missing 1 "block_in_chip: FAIL no cell rfbe_deflate" \
  $python scripts/block_in_chip.py "$work/chip_good.gds" "$work/block.gds" rfbe_deflate "$work/block_missing.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
