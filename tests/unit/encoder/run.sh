#!/usr/bin/env bash
# ============================================================================
# run.sh : encoder unit runs against the reference model
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/encoder_unit}
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-3}
HERE=$ROOT/tests/unit/encoder
RTL_DIR=${RTL_DIR:-$ROOT/rtl}

RTL="$RTL_DIR/rfbe_encoder.sv $RTL_DIR/rfbe_color.sv $RTL_DIR/rfbe_hextile.sv
     $RTL_DIR/rfbe_hextile_merge.sv $RTL_DIR/rfbe_hextile_emit.sv $RTL_DIR/rfbe_zrle.sv"

for tool in verilator "$PYTHON" timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

passed=0
failed=0
mkdir -p "$BUILD"

# ---------------------------------------------------------------- one run
# log_of NAME P PLUSARGS...: one log for each set of plusargs
log_of() {
  local name=$1 entries=$2
  shift 2
  echo "$BUILD/p$entries/$name${*:+.$(printf '%s' "$*" | tr -cs 'A-Za-z0-9' '_')}.log"
}

# run NAME P TILES PLUSARGS...: PASS only with the bench's own PASS line
run() {
  local name=$1 entries=$2 tiles=$3
  shift 3
  local log
  log=$(log_of "$name" "$entries" "$@")
  if timeout 300 "$BUILD/obj$entries/encoder_tb" +vectors="$BUILD/p$entries/$name" +tiles="$tiles" "$@" \
       > "$log" 2>&1 && grep -q "^PASS " "$log"; then
    passed=$((passed + 1))
    echo "PASS p$entries $name $* $(grep -E 'cycles per tile' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL p$entries $name $* (see $log)"
    grep -E "FAIL|%Error" "$log" | head -5 || true
  fi
}

# Cycles per tile from the bench must equal the Hextile cycle model, tile by tile
cycle_check() {
  local name=$1 entries=$2
  shift 2
  local log
  log=$(log_of "$name" "$entries" "$@")
  local bench="$BUILD/p$entries/$name.bench_cycles"
  local model="$BUILD/p$entries/$name.model_cycles"
  { grep -E "^tile " "$log" || true; } | awk '{print $5}' > "$bench"
  "$PYTHON" "$ROOT/model/hextile_cycles.py" --palette-entries "$entries" \
    --pixels "$BUILD/p$entries/$name.tiles.hex" --per-tile | awk '$1 == "tile" {print $3}' > "$model"
  if [ -s "$bench" ] && cmp -s "$bench" "$model"; then
    passed=$((passed + 1))
    echo "PASS p$entries $name cycle model equals the bench on $(wc -l < "$bench") tiles"
  else
    failed=$((failed + 1))
    echo "FAIL p$entries $name cycle model and bench differ"
    paste "$bench" "$model" | awk -F '\t' '$1 != $2 {print "  tile " NR - 1 ": bench " $1 ", model " $2}' | head -5
  fi
}

# ---------------------------------------------------------------- palette sizes
for entries in 16 8 32; do
  "$PYTHON" "$HERE/gen_vectors.py" "$BUILD/p$entries" --palette-entries "$entries" > /dev/null
  verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module encoder_tb -GPALETTE_ENTRIES="$entries" -Mdir "$BUILD/obj$entries" -o encoder_tb \
    "$HERE/encoder_tb.sv" $RTL > "$BUILD/build$entries.log" 2>&1 \
    || { echo "FAIL: bench build for palette entries $entries (see $BUILD/build$entries.log)"; exit 1; }

  # Hextile with the stream always ready gives the cycles per tile
  run hextile_workload "$entries" 24
  run hextile_stress   "$entries" 6
  run hextile_edges    "$entries" 7
  cycle_check hextile_workload "$entries"
  cycle_check hextile_stress   "$entries"
  cycle_check hextile_edges    "$entries"

  # Full coloured lists next to over-limit subtiles, each tile within its budget
  run hextile_raw_head "$entries" 4 +tile_limit=4096
  run hextile_raw_tail "$entries" 4 +tile_limit=4096
  run hextile_raw_tail "$entries" 4 +tile_limit=4096 +fill_cycles=3000
  run hextile_raw_mix  "$entries" 6 +tile_limit=4096
  cycle_check hextile_raw_head "$entries" +tile_limit=4096
  cycle_check hextile_raw_tail "$entries" +tile_limit=4096
  cycle_check hextile_raw_mix  "$entries" +tile_limit=4096

  # Back-pressure, ZRLE into a slow deflate, and encoding changes
  run hextile_workload "$entries" 24 +hex_stall=40 +seed=3
  run hextile_raw_mix  "$entries" 6 +hex_stall=40 +seed=17
  run zrle_workload    "$entries" 24 +zrle_stall=60 +seed=5
  run zrle_cases       "$entries" 34 +zrle_stall=30 +seed=7
  run mixed            "$entries" 12 +zrle_stall=50 +hex_stall=20 +zrle_frame_delay=300 +seed=11

  # Depth and encoding inputs changed around every take, ZRLE stalled in long runs
  run zrle_cases "$entries" 34 +zrle_stall=70 +zrle_burst=400 +depth_change=2 +encoding_change=1 +seed=13
  run mixed      "$entries" 12 +zrle_stall=70 +zrle_burst=400 +depth_change=2 +encoding_change=1 \
                 +zrle_frame_delay=300 +seed=19
done

# Encoder pipeline reset in mid-tile, Hextile and ZRLE
run mixed 16 12 +zrle_stall=30 +reset_at=700
run mixed 16 12 +zrle_stall=30 +reset_at=3000
run mixed 16 12 +zrle_stall=30 +reset_at=9000

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
