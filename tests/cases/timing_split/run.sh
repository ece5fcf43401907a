#!/usr/bin/env bash
# ============================================================================
# run.sh : timing_split.py on good and bad session trees
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/timing_split
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

build() {
  rm -rf "$work/tree"
  "$python" $case_dir/gen.py "$work/tree"
}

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

split() {
  local tree=$work/tree
  "$python" scripts/timing_split.py "${1:-table}" --out "$tree/out" --from "$tree/build" --handoff "$tree/handoff" \
    --count 2 --pdk-root "$tree/pdk" \
    --signoff-rfbe_deflate "$tree/signoff/rfbe_deflate" --signoff-rfbe_chip "$tree/signoff/rfbe_chip" \
    --fill-rfbe_deflate "$tree/fill_effect/rfbe_deflate" --fill-rfbe_chip "$tree/fill_effect/rfbe_chip" \
    --fill-signoff-rfbe_deflate "$tree/fill_effect/rfbe_deflate_signoff" \
    --fill-signoff-rfbe_chip "$tree/fill_effect/rfbe_chip_signoff"
}
sessions=$work/tree/out/rfbe_deflate/sessions

# ---------------------------------------------------------------- good tree
# a_reg/D: sign-off 0.3000 (0.2500 with fill), Liberty -0.1500, extraction 0,
# fill -0.0500, hand-off 0.1000, and 0.1200 in the flat chip
build
expect good 0 "Sessions read 20" split
expect good_row 0 "^u_engine/a_reg/D *func *0.3000 *0.2500 *0.1500 *0.1000 *-0.1500 *+0.0000 *-0.0500 *+0.0200 *+0.0000$" \
  cat "$work/tree/out/rfbe_deflate.rst"
expect good_chip 0 "^u_core/u_color/p_reg/D *func *0.2786 *0.2460 *0.0641 *0.0315 *-0.2145 *+0.0000 *-0.0326 *-0.0015 *+0.0000$" \
  cat "$work/tree/out/rfbe_chip.rst"

# ---------------------------------------------------------------- bad trees
build
sed -i '$d' "$sessions/func_setup_fill.txt"
expect truncated 1 "the session did not end" split

build
echo "slack 0.1 ns u_engine/a_reg/D" >> "$sessions/func_hold_liberty.txt"
expect unparsed 1 "unparsed line 'slack 0.1 ns u_engine/a_reg/D'" split

build
sed -i '/b_reg/d' "$sessions/func_setup_extraction.txt"
expect endpoint 1 "func_setup_extraction.txt: the session did not end, or listed 2 endpoints for 1 slacks" split

build
rm "$work/tree/out/rfbe_chip/sessions/func_hold_flat.txt"
expect missing_session 1 "missing file .*func_hold_flat.txt" split

build
sed -i 's/^setup_wns 0.1000/setup_wns 0.1100/' "$work/tree/handoff/rfbe_deflate/timing/func_slow.txt"
expect handoff 1 "worst setup slack +0.1100 ns, fill-effect session with fill +0.1000 ns" split

build
sed -i '/^end$/d' "$work/tree/signoff/rfbe_chip/timing/shift/fast_1p32V_m40C/sta.tsv"
expect signoff_unended 1 "sta.tsv: the session did not end" split

# Run: the fill's SPEF is missing, so no session starts
build
mkdir -p "$work/tree/pdk"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  mkdir -p "$work/tree/pdk/ihp-sg13g2/libs.ref/"{sg13g2_stdcell,sg13g2_sram,sg13g2_io}/lib
  echo "library (x) { }" > "$work/tree/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib"
done
for name in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist; do
  for corner in slow_1p08V_125C fast_1p32V_m55C; do
    echo "library (x) { }" > "$work/tree/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$corner.lib"
  done
done
echo "helper" > "$work/tree/sdc.tcl"
echo "SPEF" > "$work/tree/signoff.spef"
cat > "$work/tree/signoff/rfbe_deflate/timing/func/slow_1p08V_125C/sta.tcl" <<TCL
set ::so::odb "$work/tree/final.odb"
set ::so::libs [list "$work/tree/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
set ::so::spef "$work/tree/signoff.spef"
set ::so::sdc [list "$PWD/constraints/rfbe_deflate/func.sdc"]
set ::so::vars [list "SIGNOFF_MODE" "func"]
set ::so::root "$PWD"
set ::so::helper "$work/tree/sdc.tcl"
TCL
expect missing_spef 1 "missing or empty file .*fill_effect/rfbe_deflate/filled_slow.spef" split run

exit $failed
