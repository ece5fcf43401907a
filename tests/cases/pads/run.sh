#!/usr/bin/env bash
# ============================================================================
# run.sh : pad list check on good and bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/pads
work=$(mktemp -d /tmp/pad_list.XXXXXX)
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

pads() {
  python3 scripts/pad_list.py --out "$work/out" --rst "$work/pads.rst" "$@"
}

# ---------------------------------------------------------------- pad lists
case_run list_good      0 "pad list: PASS"  pads --check-list $cases/good.txt
case_run list_swapped   1 "FAIL    south pad 4: vi_data[4], specified vi_data[3]" \
  pads --check-list $cases/swapped.txt
case_run list_adjacent  1 "FAIL    north pads 2 to 5: two core pairs adjacent" \
  pads --check-list $cases/adjacent.txt
case_run list_crowded   1 "FAIL    quarter 1 of the north row (320.0 to 1387.5 um) holds 2 core pairs" \
  pads --check-list $cases/crowded.txt
case_run list_unparsed  1 "unparsed.txt:59: unparsed line" pads --check-list $cases/unparsed.txt
case_run list_missing   1 "FAIL missing file $cases/missing.txt" pads --check-list $cases/missing.txt

# ---------------------------------------------------------------- database facts
case_run facts_good     0 "wrote $work/pads.rst" pads --run r11 --facts $cases/r11.facts

# The list written from the facts must be the committed good list
if diff <(grep -v '^#' "$work/out/pads.txt") <(grep -v '^#' $cases/good.txt) > "$work/list.diff"; then
  passed=$((passed + 1)); echo "PASS facts_list_equal"
else
  failed=$((failed + 1)); echo "FAIL facts_list_equal"; head -5 "$work/list.diff"
fi

case_run facts_bond_net 1 "FAIL    pad_vi_data3: bond pad on net vi_data[4], the pad on vi_data[3]" \
  pads --run r11 --facts $cases/bond_net.facts
case_run odb_missing    1 "FAIL missing file $cases/missing.odb" pads --run r11 --odb $cases/missing.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
