#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the deflate unit bench
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/deflate_unit}
RTL=${RTL:-$ROOT/rtl}
PYTHON=${PYTHON:-python3}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HERE=$ROOT/tests/unit/deflate
CASES=${*:-workload corners long wrap bist stale gaps repeats depth}

mkdir -p "$OUT"
cd "$ROOT"

iverilog -g2012 -DFUNCTIONAL -s deflate_tb -o "$OUT/deflate_tb.vvp" \
  "$HERE/deflate_tb.sv" \
  "$RTL/rfbe_deflate.sv" "$RTL/rfbe_deflate_input.sv" "$RTL/rfbe_deflate_engine.sv" \
  "$RTL/rfbe_deflate_window.sv" "$RTL/rfbe_deflate_coder.sv" "$RTL/rfbe_bist.sv" \
  "$RTL/rfbe_sram_512x64.sv" "$RTL/rfbe_sram_512x16.sv" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$OUT/compile.log" 2>&1 || { cat "$OUT/compile.log"; exit 1; }

for name in $CASES; do
  "$PYTHON" "$HERE/deflate_unit.py" gen "$name" "$OUT" ${WORKLOAD:+--workload "$WORKLOAD"}
  rm -f "$OUT/$name.log"
  # The workload case takes 82 s on a 2.0 GHz Xeon under load; 600 s only
  # stops a simulation that hangs
  rc=0
  timeout 600 vvp -n "$OUT/deflate_tb.vvp" +stimulus="$OUT/$name.stim" +log="$OUT/$name.log" > "$OUT/$name.out" || rc=$?
  if [ $rc -ne 0 ]; then
    echo "deflate unit bench: case $name stopped with exit $rc (124: time-out of 600 s)"
    exit 1
  fi
  "$PYTHON" "$HERE/deflate_unit.py" check "$name" "$OUT" ${WORKLOAD:+--workload "$WORKLOAD"}
done
if [ -z "${*:-}" ]; then
  "$PYTHON" "$HERE/deflate_unit.py" selftest all "$OUT" ${WORKLOAD:+--workload "$WORKLOAD"}
fi
echo "deflate unit bench: all cases passed"
