#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift and reset checks against faulted netlists
# ============================================================================
# Needs build/rfbe_deflate/<stage>.odb and its scan_chains.txt.

set -u
cd "$(dirname "$0")/../.."

stage=${1:-3_place}
work=build/scan/tests
mkdir -p "$work"
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

# A case: the exit code expected, a pattern that some line must match, and
# the command
case_run() {
  local name=$1 expect=$2 line=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -ne "$expect" ]; then
    result fail "$name: exit $code, expected $expect"; tail -8 "$work/$name.log"; return
  fi
  if ! grep -Eq "$line" "$work/$name.log"; then
    result fail "$name: no line matching '$line'"; tail -8 "$work/$name.log"; return
  fi
  result ok "$name"
}

# ---------------------------------------------------------------- netlist
netlist=$work/rfbe_deflate_$stage.v
if ! SCAN_DB=build/rfbe_deflate/$stage.odb SCAN_NETLIST=$netlist \
    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || [ ! -s "$netlist" ]; then
  result fail "netlist of build/rfbe_deflate/$stage.odb not written, see $work/netlist.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

for fault in swap-scan invert-scan; do
  python3 tests/scan/mutate_netlist.py $fault "$netlist" "$work/$fault.v" || result fail "$fault: no netlist"
done
python3 tests/scan/mutate_netlist.py cut-reset --port bist_running "$netlist" "$work/cut-reset.v" \
  || result fail "cut-reset: no netlist"

shift_run() {
  python3 scripts/scan_shift.py --level rfbe_deflate --stage "$stage" --work "$work" --jobs "${SCAN_JOBS:-4}" "$@"
}
reset_run() {
  python3 scripts/xprop_reset.py --level rfbe_deflate --stage "$stage" --work "$work" "$@"
}

# ---------------------------------------------------------------- scan shift
case_run shift_as_built 0 "^4 passed, 0 failed" shift_run --netlist "$netlist" --tag as_built
case_run shift_swapped 1 "^rfbe_deflate +[0-3] .* FAIL$" shift_run --netlist "$work/swap-scan.v" --tag swapped
case_run shift_inverted 1 "^rfbe_deflate +[0-3] .* [1-9][0-9]*  FAIL$" \
  shift_run --netlist "$work/invert-scan.v" --tag inverted
case_run shift_no_chain_list 1 "FAIL  no chain list" \
  shift_run --netlist "$netlist" --chains "$work/missing_scan_chains.txt" --tag missing

# ---------------------------------------------------------------- reset
case_run reset_as_built 0 "^7 passed, 0 failed" reset_run --netlist "$netlist" --tag as_built
case_run reset_cut 1 "^rfbe_deflate +bist_running +control .* FAIL$" \
  reset_run --netlist "$work/cut-reset.v" --tag cut

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
