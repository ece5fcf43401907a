#!/usr/bin/env bash
# ============================================================================
# run.sh : spare cell checks and cells by kind on small inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/spares
work=$(mktemp -d /tmp/spares.XXXXXX)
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

spares() {
  python3 scripts/spare_cells.py --out "$work/out_$1" --facts "$work/$1.facts"
}

# ---------------------------------------------------------------- facts
python3 $cases/spares_case.py "$work/good.facts" 2000
python3 $cases/spares_case.py "$work/crowded.facts" 300
good=$work/good.facts
grep -v '^inst spare_g001_xor2 \|^pin spare_g001_xor2 ' "$good" > "$work/missing_member.facts"
sed '/^end$/i inst far_cell sg13g2_nand2_1 299040 348110 300960 351890 R0 PLACED' "$good" > "$work/far_cell.facts"
sed 's/^pin spare_g002_nand2 Y OUTPUT - 0 -$/pin spare_g002_nand2 Y OUTPUT n7 2 -/' "$good" > "$work/driven.facts"
sed 's/^pin spare_g000_dff CLK INPUT \S* \S* \S*$/pin spare_g000_dff CLK INPUT - 0 -/' "$good" > "$work/floating.facts"
sed 's/^pin spare_g001_mux2 S INPUT \S* \S* \S*$/pin spare_g001_mux2 S INPUT n9 3 sg13g2_nand2_1/' "$good" > "$work/untied.facts"
sed 's/spare_g002_inv\b/spare_g02_inv/' "$good" > "$work/misnamed.facts"
sed 's/^inst u_logic_5 sg13g2_nand2_1 .*/inst u_logic_5 sg13g2_nand2_1 1.5 131040 3420 134820 R0 PLACED/' "$good" \
  > "$work/unparsed.facts"
sed '$d' "$good" > "$work/truncated.facts"

# ---------------------------------------------------------------- checks
case_run good           0 "spare_cells: PASS" spares good
case_run good_figures   0 "worst distance um                 104.7   (limit 150)" spares good
case_run missing_member 1 "FAIL group 001 lacks xor2" spares missing_member
case_run far_cell       1 "FAIL 1 standard cells lie more than 150 um from a spare group, the farthest far_cell at 200.5 um" \
  spares far_cell
case_run driven         1 "FAIL spare_g002_nand2/Y drives 2 pins on net n7" spares driven
case_run floating       1 "FAIL spare_g000_dff/CLK is on no driven net (net -)" spares floating
case_run untied         1 "FAIL spare_g001_mux2/S is not held by a tie cell (net n9, driver sg13g2_nand2_1)" spares untied
case_run misnamed       1 "FAIL spare_g02_inv: not a spare name" spares misnamed
case_run crowded        1 "FAIL spare cells are 8.18% of the standard cells, outside 0.5% to 2.0%" spares crowded
case_run unparsed       1 "unparsed.facts:" spares unparsed
case_run truncated      1 "truncated.facts: no 'end' line" spares truncated
case_run missing_facts  1 "FAIL missing file $work/none.facts" spares none

# ---------------------------------------------------------------- hand-off package
check() {
  python3 scripts/handoff.py check --out "$work/package" --work "$work/work" --levels rfbe_deflate
}
mkdir -p "$work/package/rfbe_deflate"
case_run package_missing 1 "FAIL missing file $work/package/rfbe_deflate/spare_cells.csv" check
sed '3s/,R0/,R45/' "$work/out_good/spare_cells.csv" > "$work/package/rfbe_deflate/spare_cells.csv"
case_run package_unparsed 1 "FAIL $work/package/rfbe_deflate/spare_cells.csv:3: unparsed line" check
head -1 "$work/out_good/spare_cells.csv" > "$work/package/rfbe_deflate/spare_cells.csv"
case_run package_empty 1 "FAIL $work/package/rfbe_deflate/spare_cells.csv: no spare cells" check

# ---------------------------------------------------------------- cells by kind
kinds() {
  python3 scripts/unit_cells.py --kinds $cases/kinds.v --def "$1"
}
grep -v ' q_reg_tie ' $cases/kinds.def > "$work/kinds_short.def"
case_run kinds_good     0 "spare                        1          7.3" kinds $cases/kinds.def
case_run kinds_short    1 "kinds.v holds 1 sg13g2_tiehi, its DEF 0" kinds "$work/kinds_short.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
