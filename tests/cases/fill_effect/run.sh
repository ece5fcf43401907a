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

expect input 1 "missing input" "$python" scripts/fill_effect.py run --level rfbe_deflate --out "$work/run" \
  --fill-gds "$work/none.gds" --odb "$work/none.odb"

exit $failed
