#!/usr/bin/env bash
# ============================================================================
# run.sh : metal fill kept from critical wires on a tiny layout
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/fill_keepout
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# expect NAME STATUS PATTERN COMMAND...
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local output code
  output=$("$@" 2>&1)
  code=$?
  if [ "$code" -ne "$status" ] || ! grep -q -- "$pattern" <<< "$output"; then
    echo "FAIL $name: exit $code, wanted $status and '$pattern'"
    echo "$output" | tail -5
    failed=1
  else
    echo "PASS $name"
  fi
}

fill() {
  "$python" flow/fill.py "$work/case.gds" "$work/$1.gds" --block keepout_block "${@:2}"
}

# fill area within 2.4 um of a wire: measured FILE WIRE LAYER
measured() {
  "$python" $case_dir/keepout_case.py measure "$work/$1.gds" | awk -v wire=$2 -v layer=$3 '$1 == wire && $2 == layer {print $3}'
}

# compare NAME FILE WIRE LAYER OPERATOR
compare() {
  local value
  value=$(measured "$2" "$3" "$4")
  if [ -n "$value" ] && awk -v value="$value" -v operator="$5" \
       'BEGIN {exit !((operator == "zero" && value == 0) || (operator == "some" && value > 5))}'; then
    echo "PASS $1"
  else
    echo "FAIL $1: ${value:-no figure} um2 of fill near the $3 wire on layer $4"
    failed=1
  fi
}

# ---------------------------------------------------------------- files
"$python" $case_dir/keepout_case.py draw "$work" || exit 1

expect unparsed 1 "unparsed line 'Metal3 5000 19900 35000'" fill bad --keep-out keepout_block="$work/unparsed.txt"
expect outline 1 "'outline 0 0 40000 41000' where the layout has 'outline 0 0 40000 40000'" \
  fill bad --keep-out keepout_block="$work/outline.txt"
expect cell 1 "no cell missing_block" fill bad --keep-out missing_block="$work/block.txt"

# ---------------------------------------------------------------- keep-out
# The block's wire is on Metal3 and placed turned by 90 degrees, the top's
# on Metal4 and Metal5. The plain Metal3 wire is in no file.
expect plain 0 "Metal3 .* pieces" fill plain
expect kept 0 "critical gap" fill kept --keep-out keepout_block="$work/block.txt" --keep-out keepout_case="$work/top.txt"

compare "fill beside the block wire without keep-out" plain block 30 some
compare "fill over the top wire without keep-out" plain top 30 some
for layer in 10 30 50; do
  compare "no fill on layer $layer within 2.4 um of the block wire" kept block $layer zero
done
for layer in 30 50; do
  compare "no fill on layer $layer within 2.4 um of the top wire" kept top $layer zero
done
compare "TopMetal1 fill over the upper wire without keep-out" plain upper 126 some
compare "no TopMetal1 fill within 2.4 um of the upper wire" kept upper 126 zero
compare "Metal2 fill two layers under the top wire stays" kept top 10 some
compare "fill beside the plain wire stays" kept plain 30 some

exit $failed
