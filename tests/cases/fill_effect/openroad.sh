#!/usr/bin/env bash
# ============================================================================
# openroad.sh : stand-in for the sign-off replay session
# ============================================================================
# Writes the canned slack of each listed endpoint from FILL_STUB_SLACKS
# (lines of check, endpoint and slack) in the replay's format.
set -eu
if [ -n "${FILL_STUB_FAIL:-}" ]; then
  echo "[ERROR STA-0000] stand-in session failed"
  exit 1
fi
awk -v check="$FILL_SIGNOFF_CHECK" -v mode="$FILL_SIGNOFF_MODE" -v ended="${FILL_STUB_NO_END:-}" '
  FNR == NR { if ($1 == check) slack[$2] = $3; next }
  FNR == 1 { print "session", mode, check }
  $1 in slack { print $1, slack[$1]; count++ }
  END { if (ended == "") print "end", count + 0 }
' "$FILL_STUB_SLACKS" "$FILL_SIGNOFF_ENDPOINTS" > "$FILL_SIGNOFF_OUT"
