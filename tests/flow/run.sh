#!/usr/bin/env bash
# ============================================================================
# run.sh : check_floorplan.py must fail on wrong settings and reports
# ============================================================================
# Needs the partition's floorplan report from 'make ci-flow' or a full run.

set -u
cd "$(dirname "$0")/../.."

stage=${1:-3_1_global_place}
report=build/rfbe_deflate/reports/${stage}_floorplan.json
work=$(mktemp -d /tmp/flow_test.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

# A case: settings and report, the exit code expected, and the line that
# must name the fault
case_run() {
  local name=$1 settings=$2 facts=$3 expect=$4 line=$5
  python3 scripts/check_floorplan.py --level rfbe_deflate --stage "$stage" \
    --settings "$settings" --report "$facts" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -ne "$expect" ]; then
    result fail "$name: exit $code, expected $expect"; tail -5 "$work/$name.log"; return
  fi
  if [ -n "$line" ] && ! grep -q "^$line" "$work/$name.log"; then
    result fail "$name: no line '$line'"; return
  fi
  result ok "$name"
}

if [ ! -f "$report" ]; then
  result fail "report $report missing: run make ci-flow first"
  echo "$passed passed, $failed failed"
  exit 1
fi

# ---------------------------------------------------------------- as built
case_run as_built flow/rfbe_deflate/setup.tcl "$report" 0 ""

# ---------------------------------------------------------------- flipped macro
sed -E 's#^(  u_link1/u_macro .*)MX$#\1R0#' flow/rfbe_deflate/setup.tcl > "$work/flipped.tcl"
if cmp -s flow/rfbe_deflate/setup.tcl "$work/flipped.tcl"; then
  result fail "flipped_link1: the setting was not changed"
else
  case_run flipped_link1 "$work/flipped.tcl" "$report" 1 "FAIL setting orientation u_link1/u_macro"
fi

# ---------------------------------------------------------------- no keep-out
sed -E 's#^set macro_halo( +)[0-9.]+#set macro_halo\10#' flow/rfbe_deflate/setup.tcl > "$work/halo.tcl"
if cmp -s flow/rfbe_deflate/setup.tcl "$work/halo.tcl"; then
  result fail "no_keep_out: the setting was not changed"
else
  case_run no_keep_out "$work/halo.tcl" "$report" 1 "FAIL macro keep-out set"
fi

# ---------------------------------------------------------------- uneven chains
python3 - "$report" "$work/uneven.json" <<'PYTHON'
import json, sys
facts = json.load(open(sys.argv[1]))
facts["chains"][0]["length"] = int(facts["chains"][0]["length"] * 1.2) + 1
json.dump(facts, open(sys.argv[2], "w"))
PYTHON
case_run uneven_chains flow/rfbe_deflate/setup.tcl "$work/uneven.json" 1 "FAIL scan chain lengths"

# ---------------------------------------------------------------- signal pin on TopMetal2
python3 - "$report" "$work/layer.json" <<'PYTHON'
import json, sys
facts = json.load(open(sys.argv[1]))
pin = next(pin for pin in facts["pins"] if pin["use"] == "SIGNAL")
pin["layer"] = "TopMetal2"
json.dump(facts, open(sys.argv[2], "w"))
PYTHON
case_run pin_layer flow/rfbe_deflate/setup.tcl "$work/layer.json" 1 "FAIL pin layer"

# ---------------------------------------------------------------- CI checks
# The database checks must fail on a flipped macro and on a constraint that
# names a missing port.
database=build/rfbe_deflate/${stage}.odb
checks() {
  local name=$1 line=$2
  shift 2
  env FLOW_LEVEL=rfbe_deflate FLOW_OUT=build/rfbe_deflate FLOW_STAGE="$stage" "$@" \
    openroad -no_init -no_splash -exit flow/ci_checks.tcl > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ]; then
    result fail "$name: the checks passed"
  elif ! grep -q "$line" "$work/$name.log"; then
    result fail "$name: exit $code without '$line'"; tail -5 "$work/$name.log"
  else
    result ok "$name"
  fi
}
if [ ! -f "$database" ]; then
  result fail "database $database missing"
else
  checks ci_flipped_link1 "FLOW CHECK FAIL: u_link1/u_macro is MX, not R0" \
    FLOW_SDC=constraints/rfbe_deflate/func.sdc FLOW_SETUP="$work/flipped.tcl"
  { cat constraints/rfbe_deflate/func.sdc; echo "set_false_path -to [get_ports no_such_port]"; } > "$work/unmatched.sdc"
  checks ci_unmatched_sdc "FLOW CHECK FAIL: .*match nothing" FLOW_SDC="$work/unmatched.sdc"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
