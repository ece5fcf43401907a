#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off runs and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
JOBS=${SIGNOFF_JOBS:-8}
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    | /'
  fi
}

# A build step that fails leaves nothing for the later ones to judge
build() {
  step "$@"
  if [ "${failures[*]:-}" != "" ] && [ "${failures[-1]}" = "$1" ]; then
    report
    exit 1
  fi
}

# Only SIGNOFF PASS signs a level off. OPEN, with every miss pending, still
# counts as a failed step here.
signoff_step() {
  signoff run -j "$JOBS" --record "$1"
  local status=$?
  [ $status -eq 0 ] || return $status
  tail -n 1 "$LOGS/$2.log" | grep -q '^SIGNOFF PASS'
}

report() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
}

# ---------------------------------------------------------------- partition
build flow_deflate      make --no-print-directory flow-final-rfbe_deflate flow-final-report-rfbe_deflate
build gds_deflate       make --no-print-directory build/rfbe_deflate/final.gds
step  signoff_deflate   signoff_step signoff/rfbe_deflate.toml signoff_deflate

# ---------------------------------------------------------------- top
build views_deflate     make --no-print-directory flow-abstract
build flow_chip         make --no-print-directory flow-final-rfbe_chip flow-final-report-rfbe_chip
build gds_chip          make --no-print-directory build/rfbe_chip/final.gds
step  signoff_chip      signoff_step signoff/rfbe_chip.toml signoff_chip

# ---------------------------------------------------------------- own checks
step scan_shift         make --no-print-directory scan-shift SCAN_STAGE=final
step reset_xprop        make --no-print-directory xprop SCAN_STAGE=final
step flat_timing        make --no-print-directory own-flat-timing
step current_density    make --no-print-directory own-current-density
step utilization        make --no-print-directory own-utilization
step block_in_chip      make --no-print-directory own-block-in-chip
step floorplan_deflate  python3 scripts/check_floorplan.py --level rfbe_deflate --stage final
step floorplan_chip     python3 scripts/check_floorplan.py --level rfbe_chip --stage final
step strict_antenna     make --no-print-directory strict-antenna

report
[ "$failed" -eq 0 ]
