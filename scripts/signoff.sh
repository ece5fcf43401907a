#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off runs and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
JOBS=${SIGNOFF_JOBS:-8}
rm -rf "$LOGS"
mkdir -p "$LOGS"

# A step passes on exit 0. Its outcome is kept in a file, so that steps run
# side by side are counted as well.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name (started)"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$LOGS/$name.status"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$LOGS/$name.status"
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    | /'
  fi
}

# A build step that fails leaves nothing for the later ones to judge
build() {
  step "$@"
  if grep -q '^FAIL' "$LOGS/$1.status"; then
    report
    exit 1
  fi
}

# Only SIGNOFF PASS signs a level off. OPEN, with every miss pending, still
# counts as a failed step here.
signoff_step() {
  signoff run -j "$2" --record "$1"
  local status=$?
  [ $status -eq 0 ] || return $status
  tail -n 1 "$LOGS/$3.log" | grep -q '^SIGNOFF PASS'
}

report() {
  local passed=0 failed=0
  echo
  for status in "$LOGS"/*.status; do
    name=$(basename "$status" .status)
    if grep -q '^pass' "$status"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $name"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# ---------------------------------------------------------------- layouts
build flow_deflate      make --no-print-directory flow-final-rfbe_deflate flow-final-report-rfbe_deflate
build gds_deflate       make --no-print-directory build/rfbe_deflate/final.gds
build views_deflate     make --no-print-directory flow-abstract
build flow_chip         make --no-print-directory flow-final-rfbe_chip flow-final-report-rfbe_chip
build gds_chip          make --no-print-directory build/rfbe_chip/final.gds

# ---------------------------------------------------------------- sign-off
# The top's run reads the partition's verdict, so the partition goes first.
# The top's run takes over an hour and a half, and the own checks that read
# no sign-off result go beside it.
step signoff_deflate    signoff_step signoff/rfbe_deflate.toml "$JOBS" signoff_deflate
step signoff_chip       signoff_step signoff/rfbe_chip.toml "$JOBS" signoff_chip &
chip=$!

# ---------------------------------------------------------------- own checks
step scan_shift         make --no-print-directory scan-shift SCAN_STAGE=final
step reset_xprop        make --no-print-directory xprop SCAN_STAGE=final
step flat_timing        make --no-print-directory own-flat-timing
step utilization        make --no-print-directory own-utilization
step block_in_chip      make --no-print-directory own-block-in-chip
step floorplan_deflate  python3 scripts/check_floorplan.py --level rfbe_deflate --stage final
step floorplan_chip     python3 scripts/check_floorplan.py --level rfbe_chip --stage final
step strict_antenna     make --no-print-directory strict-antenna

# Metal fill as grounded metal, on each endpoint's sign-off slack
step fill_effect_deflate make --no-print-directory fill-effect LEVEL=rfbe_deflate
step fill_effect_chip   make --no-print-directory fill-effect LEVEL=rfbe_chip
step fill_signoff_deflate make --no-print-directory fill-signoff LEVEL=rfbe_deflate

# The current densities read the IR analysis of both sign-off runs
wait "$chip"
step current_density    make --no-print-directory own-current-density
step fill_signoff_chip  make --no-print-directory fill-signoff LEVEL=rfbe_chip

report
