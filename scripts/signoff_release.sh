#!/usr/bin/env bash
# ============================================================================
# signoff_release.sh : release runs of the sign-off command, one at a time
# ============================================================================
# After make signoff, on the same layouts. The runs go one after the other:
# a top run's main process holds about 16 GB, and two top runs side by side
# ran this machine's 47 GB short (run r14). The verdict of each run is its
# last line; only SIGNOFF PASS passes here.

set -u
cd "$(dirname "$0")/.."

OUT=build/signoff_release
JOBS=${SIGNOFF_JOBS:-8}
mkdir -p "$OUT"
status=0
for level in rfbe_deflate rfbe_chip; do
  start=$SECONDS
  echo "=== $level release run (started)"
  signoff run --release -j "$JOBS" "signoff/$level.toml" --out "$OUT/$level" > "$OUT/$level.log" 2>&1
  verdict=$(tail -n 1 "$OUT/$level.log")
  echo "=== $level: $verdict ($((SECONDS - start)) s)"
  grep -E '^(FAIL|OPEN) ' "$OUT/$level.log" | sed 's/^/    | /'
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
done
exit $status
