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
case_run density_good          0 "pad_vdd0      sg13g2_IOPadVdd   VDD       0.250         1       4.0       0.8     31.2%" \
  density $cases/current_density/good
case_run density_pad_over      1 "FAIL pad_vdd0: 1.000 mA over its limit of 0.800 mA" density $cases/current_density/pad_over
case_run density_pad_unjoined  1 "FAIL pad_vdd0: no wire of VDD crosses its inner edge to the ring" \
  python3 scripts/current_density.py --shapes $cases/current_density/unjoined.shapes --out "$work/density_unjoined" \
  $cases/current_density/unjoined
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

# ---------------------------------------------------------------- spare cells
case_run spare_cells           0 "passed, 0 failed" bash tests/cases/spares/run.sh

# ---------------------------------------------------------------- block in chip
python=${PYTHON_EXE:-python3}
$python $cases/block_in_chip/gen_layouts.py "$work"
case_run block_in_chip_good    0 "block_in_chip: PASS" \
  $python scripts/block_in_chip.py "$work/chip_good.gds" "$work/block.gds" blk "$work/block_good.txt"
case_run block_in_chip_moved   1 "block_in_chip: FAIL layers 10/0 differ" \
  $python scripts/block_in_chip.py "$work/chip_moved.gds" "$work/block.gds" blk "$work/block_moved.txt"
case_run block_in_chip_missing 1 "block_in_chip: FAIL no cell rfbe_deflate" \
  $python scripts/block_in_chip.py "$work/chip_good.gds" "$work/block.gds" rfbe_deflate "$work/block_missing.txt"

# ---------------------------------------------------------------- tile trace
trace=tests/cases/tile_trace
case_run trace_good            0 "tile_trace: PASS" python3 scripts/tile_trace.py $trace/good.trace
case_run trace_unparsed        1 "unparsed.trace:8: unparsed line 'tile 2 slot 0" \
  python3 scripts/tile_trace.py $trace/unparsed.trace
case_run trace_truncated       1 "truncated.trace: no end line" python3 scripts/tile_trace.py $trace/truncated.trace
case_run trace_missing_event   1 "FAIL pass 1 tile 1: no release" python3 scripts/tile_trace.py $trace/missing_event.trace
case_run trace_busy_mismatch   1 "FAIL pass 1: slots held 4136 cycles, BUSY_CYCLES 4137" \
  python3 scripts/tile_trace.py $trace/busy_mismatch.trace
case_run trace_late_take       1 "FAIL pass 1 tile 2: taken 2 cycles after its slot and the encoder were free" \
  python3 scripts/tile_trace.py $trace/late_take.trace
case_run trace_late_fill       1 "FAIL pass 1 tile 3: first pixel 3800 cycles after its slot was free" \
  python3 scripts/tile_trace.py $trace/late_fill.trace
case_run trace_missing_file    1 "FAIL missing file $trace/missing.trace" \
  python3 scripts/tile_trace.py $trace/missing.trace

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
