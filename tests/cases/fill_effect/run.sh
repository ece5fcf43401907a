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
# Every state, mode and corner from the templates, with setup slack SETUP
build() {
  local setup_bare=$1 setup_filled=$2
  rm -rf "$work/out"
  mkdir -p "$work/out"
  echo 1 > "$work/out/fill_share.txt"
  for state in bare filled; do
    for mode in func shift bist; do
      for corner in slow typ fast; do
        local folder=$work/out/$state/$mode/$corner setup=$setup_bare
        [ "$state" = filled ] && setup=$setup_filled
        mkdir -p "$folder"
        sed -e "s/MODE/$mode/; s/CORNER/$corner/g; s/STATE/$state/; s/SETUP/$setup/" $case_dir/figures.txt > "$folder/figures.txt"
        sed -e "s/SETUP/$setup/" $case_dir/endpoints.txt > "$folder/endpoints.txt"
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
# Of the case's setup endpoints only read_data[8] comes under 0.45 ns with
# fill, and it loses 0.028 ns. Sign-off slacks of 0.080 and 0.020 ns leave
# +0.052 and -0.008 ns.
estimate() {
  "$python" scripts/fill_effect.py signoff --level rfbe_deflate --out "$work/out" --list "$work/list.txt" \
    --slacks "$work/slacks.txt" --report "$work/report.txt"
}
slacks() {
  printf 'u_hist/read_data[8]_reg/D %s\nu_engine/queue_old[0][4]_reg/D 1.5\nend 2\n' "$1" > "$work/slacks.txt"
}
build 0.059000 0.031000
expect list 0 "1 endpoints under" "$python" scripts/fill_effect.py endpoints --out "$work/out" --list "$work/list.txt"

slacks 0.080
expect signoff_good 0 "worst +0.0520 ns, 0 endpoints below zero" estimate

slacks 0.020
expect signoff_miss 1 "estimated slacks below zero" estimate

slacks 0.080
sed -i '1s/ 0.080/ slack/' "$work/slacks.txt"
expect signoff_unparsed 1 "unparsed line" estimate

slacks 0.080
sed -i '/^end/d' "$work/slacks.txt"
expect signoff_unended 1 "did not end" estimate

slacks 0.080
sed -i '1d; s/^end 2/end 1/' "$work/slacks.txt"
expect signoff_missing 1 "no sign-off slack for 1 endpoints" estimate

expect input 1 "missing input" "$python" scripts/fill_effect.py run --level rfbe_deflate --out "$work/run" \
  --fill-gds "$work/none.gds" --odb "$work/none.odb"

exit $failed
