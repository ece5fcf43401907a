#!/usr/bin/env bash
# ============================================================================
# ci.sh : the continuous-integration steps and their tally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# A step passes on exit 0; its log stays in build/ci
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

# The verdict line of a sign-off run must be PASS, OPEN or PARTIAL
signoff_step() {
  local log=$1
  shift
  signoff run -j 8 "$@" >"$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ---------------------------------------------------------------- model and units
step model_tests     python3 -m unittest discover -s tests/model -t .
step unit_plumbing   bash tests/unit/plumbing/run.sh
step unit_encoder    bash tests/unit/encoder/run.sh
step unit_deflate    bash tests/unit/deflate/run.sh
step own_scripts     make --no-print-directory own-test
step gds_scripts     make --no-print-directory gds-test
step pad_list        make --no-print-directory pad-list-test
step handoff_checks  make --no-print-directory handoff-test
step fill_effect_checks make --no-print-directory fill-effect-test
step timing_split_checks make --no-print-directory timing-split-test

# ---------------------------------------------------------------- sign-off on the sources
step signoff_deflate_function signoff_step "$LOGS/signoff_deflate_function.out" \
  signoff/rfbe_deflate.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_deflate
step signoff_chip_function signoff_step "$LOGS/signoff_chip_function.out" \
  signoff/rfbe_chip.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_chip

# ---------------------------------------------------------------- flow and early sign-off
step flow_deflate_place  make --no-print-directory ci-flow
step flow_chip_synth     make --no-print-directory flow-synth-rfbe_chip
step early_deflate signoff_step "$LOGS/early_deflate.out" \
  signoff/rfbe_deflate.toml --early build/rfbe_deflate/3_1_global_place.odb --out build/ci/early_deflate
step early_chip signoff_step "$LOGS/early_chip.out" \
  signoff/rfbe_chip.toml --early build/rfbe_chip/synth.v --out build/ci/early_chip

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
