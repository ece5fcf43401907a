#!/usr/bin/env bash
# ============================================================================
# run.sh : fill_effect.py on good and bad session files
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/fill_effect
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# ---------------------------------------------------------------- session tree
# Every state, mode and corner from the templates, with the given setup and
# hold slack without and with fill, in FOLDER at fill share SHARE
build() {
  local setup_bare=$1 setup_filled=$2 hold_bare=${3:-0.041000} hold_filled=${4:-0.041000}
  local out=$work/${5:-out} share=${6:-1}
  rm -rf "$out"
  mkdir -p "$out"
  echo "$share" > "$out/fill_share.txt"
  for state in bare filled; do
    for mode in func shift bist; do
      for corner in slow typ fast; do
        local folder=$out/$state/$mode/$corner setup=$setup_bare hold=$hold_bare
        [ "$state" = filled ] && setup=$setup_filled && hold=$hold_filled
        mkdir -p "$folder"
        sed -e "s/MODE/$mode/; s/CORNER/$corner/g; s/STATE/$state/; s/SETUP/$setup/; s/HOLD/$hold/" \
          $case_dir/figures.txt > "$folder/figures.txt"
        sed -e "s/SETUP/$setup/; s/HOLD/$hold/" $case_dir/endpoints.txt > "$folder/endpoints.txt"
      done
    done
  done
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

table() {
  "$python" scripts/fill_effect.py table --level rfbe_deflate --out "$work/out"
}

# ---------------------------------------------------------------- cases
build 0.059000 0.031000
expect good 0 "no margin turns into a miss" table

build 0.059000 -0.012000
expect miss 1 "MISS setup func slow" table

build 0.059000 0.031000
cat $case_dir/unparsed.txt >> "$work/out/filled/shift/typ/figures.txt"
expect unparsed 1 "unparsed line 'setup_wns 0.059 ns'" table

build 0.059000 0.031000
rm "$work/out/bare/bist/fast/endpoints.txt"
expect missing 1 "missing file .*bare/bist/fast/endpoints.txt" table

build 0.059000 0.031000
sed -i '/^clock_slew_ps/d' "$work/out/bare/func/typ/figures.txt"
expect section 1 "no clock_slew_ps" table

# ---------------------------------------------------------------- on sign-off slack
# openroad.sh stands in for the replay session and writes the canned
# sign-off slacks below. With fill, setup read_data[8] comes within the
# window and loses 0.028 ns, and hold A_BM[0] and link_write_mask[1] come
# within it, A_BM[0] gaining 0.004 ns. Sign-off slacks of 0.080 (setup) and
# 0.018 (hold) leave +0.052 and +0.022 ns.
sign_off_run() {
  rm -rf "$work/run"
  for mode in func shift bist; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
      mkdir -p "$work/run/timing/$mode/$corner"
      touch "$work/run/timing/$mode/$corner/sta.tcl"
    done
  done
}
canned() {
  printf 'setup u_hist/read_data[8]_reg/D %s\nhold u_link1/u_macro/A_BM[0] %s\nhold u_engine/link_write_mask[1]_reg/D %s\n' \
    "$1" "$2" "${3:-0.120}" > "$work/canned.txt"
}
estimate() {
  FILL_STUB_SLACKS=$work/canned.txt "$python" scripts/fill_effect.py signoff --level rfbe_deflate \
    --out "$work/out" "$@" --run "$work/run" --work "$work/signoff" --openroad "bash $case_dir/openroad.sh"
}
sign_off_run

build 0.059000 0.031000 0.041000 0.045000
expect list_setup 0 "1 endpoints within" "$python" scripts/fill_effect.py endpoints --out "$work/out" \
  --mode shift --check setup --list "$work/list.txt"
expect list_hold 0 "2 endpoints within" "$python" scripts/fill_effect.py endpoints --out "$work/out" \
  --mode func --check hold --list "$work/list.txt"

canned 0.080 0.018
expect signoff_good 0 "no estimate below zero" estimate
expect signoff_setup_line 0 "^1 *shift *setup *slow *+0.0520 *+0.0800 *-0.0280 *1 *0  u_hist/read_data.8._reg/D" \
  cat "$work/signoff/fill_signoff.txt"
expect signoff_hold_line 0 "^1 *bist *hold *fast *+0.0220 *+0.0180 *+0.0040 *2 *0  u_link1/u_macro/A_BM.0." \
  cat "$work/signoff/fill_signoff.txt"

build 0.059000 0.044000 0.041000 0.045000 half 0.5
expect signoff_shares 0 "^0.5 *func *setup *slow *+0.0650" estimate --out "$work/half"

canned 0.020 0.018
expect signoff_miss 1 "MISS share 1 func setup: u_hist/read_data.8._reg/D -0.0080" estimate

build 0.059000 0.031000 0.041000 0.030000
canned 0.080 0.005
expect signoff_hold_miss 1 "estimated slacks below zero with the fill, worst share 1 func hold: u_link1/u_macro/A_BM.0. -0.0060" estimate

build 0.059000 0.031000 0.041000 0.045000
canned slack 0.018
expect signoff_unparsed 1 "unparsed line 'u_hist/read_data.8._reg/D slack'" estimate

canned 0.080 0.018 0.300
expect signoff_spread 1 "spans -0.0230 to +0.2100 ns" estimate

canned 0.080 0.018
FILL_STUB_NO_END=1 expect signoff_unended 1 "did not end" estimate
FILL_STUB_FAIL=1 expect signoff_session 1 "signoff/func/setup/session.log: exit 1" estimate

sed -i '/A_BM/d' "$work/canned.txt"
expect signoff_missing 1 "no sign-off slack for 1 endpoints" estimate

canned 0.080 0.018
rm "$work/run/timing/shift/fast_1p32V_m40C/sta.tcl"
expect signoff_script 1 "missing session script .*timing/shift/fast_1p32V_m40C/sta.tcl" estimate

expect input 1 "missing input" "$python" scripts/fill_effect.py run --level rfbe_deflate --out "$work/run" \
  --fill-gds "$work/none.gds" --odb "$work/none.odb"

# ---------------------------------------------------------------- GDS sources
# A build folder whose GDS names its final.def, written as gds.mk writes it
sources() {
  "$python" scripts/fill_effect.py sources --build "$work/build" --level rfbe_chip
}
mkdir -p "$work/build/rfbe_chip" "$work/build/rfbe_deflate"
echo "design chip" > "$work/build/rfbe_chip/final.def"
echo "partition gds" > "$work/build/rfbe_deflate/final.gds"
( cd "$work/build" && sha256sum rfbe_chip/final.def rfbe_deflate/final.gds > rfbe_chip/final.gds.sources )
expect sources_good 0 "rfbe_chip/final.gds is of the current files: 2 checksums match" sources
# The partition's GDS written again with other bytes, the chip's left as it was
echo "partition gds, second run" > "$work/build/rfbe_deflate/final.gds"
expect sources_stale 1 "rfbe_deflate/final.gds differs from the file that .*rfbe_chip/final.gds was made from" sources
# Same bytes again, a later date: passes, as the flow's stamps do
echo "partition gds" > "$work/build/rfbe_deflate/final.gds"
touch -d "+1 hour" "$work/build/rfbe_deflate/final.gds"
expect sources_later 0 "2 checksums match" sources
sed -i '2s/^/x/' "$work/build/rfbe_chip/final.gds.sources"
expect sources_unparsed 1 "final.gds.sources:2: unparsed line" sources
( cd "$work/build" && sha256sum rfbe_deflate/final.gds > rfbe_chip/final.gds.sources )
expect sources_no_def 1 "does not name rfbe_chip/final.def" sources
rm "$work/build/rfbe_chip/final.gds.sources"
expect sources_missing 1 "missing or empty file .*final.gds.sources" sources

exit $failed
