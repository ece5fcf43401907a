#!/usr/bin/env bash
# ============================================================================
# run.sh : handoff checks on small good and bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/handoff
python=${PYTHON_EXE:-python3}
work=$(mktemp -d /tmp/handoff_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# A case: its name, the exit code expected, a text that the output must
# hold, and the command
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

# ---------------------------------------------------------------- scan
dump() {
  FLOW_LEVEL=rfbe_deflate FLOW_OUT="$work" FLOW_SETUP=$cases/scan/setup.tcl HANDOFF_VERILOG=$cases/scan/$1.v \
    HANDOFF_DUMP="$work/$1.dump" openroad -no_init -no_splash -exit flow/handoff_scan.tcl
}
for netlist in good broken orphan; do
  case_run dump_$netlist 0 "" dump $netlist
done
case_run scan_good    0 "scan: chain 1 scan_in[1] to scan_out[1], length 2, 3 elements" \
  python3 scripts/handoff_scan.py "$work/good.dump" "$work/good_scan.txt"
case_run scan_broken  1 "scan: FAIL chain 1 stops at net b0 after b0_reg/SCD" \
  python3 scripts/handoff_scan.py "$work/broken.dump" "$work/broken_scan.txt"
case_run scan_orphan  1 "scan: FAIL 1 scan cells are on no chain, first c0_reg" \
  python3 scripts/handoff_scan.py "$work/orphan.dump" "$work/orphan_scan.txt"
head -c 20000 "$work/good.dump" | head -n 30 > "$work/cut.dump"
case_run scan_cut_dump 1 "scan: FAIL $work/cut.dump: no end line" \
  python3 scripts/handoff_scan.py "$work/cut.dump" "$work/cut_scan.txt"

# ---------------------------------------------------------------- timing reports
timing() {
  python3 scripts/handoff.py parse-timing "$@"
}
case_run timing_good      0 "setup_wns 2.516, setup_tns 0.000" timing $cases/timing/good.txt
case_run timing_truncated 1 "no complete hold paths section" timing $cases/timing/truncated.txt
case_run timing_disagree  1 "worst setup path 2.5160 ns, setup_wns 1.516" timing $cases/timing/disagree.txt
# A hold slack that rounds to zero keeps its sign: -0.000 with one failing
# endpoint agrees, 0.000 with one failing endpoint does not (run r14 wrote
# -0.000 for -0.0002 ns at three digits)
sed -e 's/^hold_wns 0.003/hold_wns -0.000/; s/^hold_failing 0/hold_failing 1/' \
  -e 's/^\( *\)0.003   slack (MET)/\1-0.000   slack (VIOLATED)/' $cases/timing/good.txt > "$work/rounded.txt"
case_run timing_rounded   0 "hold_wns -0.000" timing "$work/rounded.txt"
sed -e 's/^hold_wns 0.003/hold_wns 0.000/; s/^hold_failing 0/hold_failing 1/' \
  -e 's/^\( *\)0.003   slack (MET)/\1 0.000   slack (MET)/' $cases/timing/good.txt > "$work/zero.txt"
case_run timing_zero      1 "hold_wns 0.000 with 1 failing endpoints" timing "$work/zero.txt"
case_run timing_unparsed  1 "unparsed line 'hold_wns INF'" timing $cases/timing/unparsed.txt
case_run timing_missing   1 "missing or empty file $work/none.txt" timing "$work/none.txt"

# ---------------------------------------------------------------- IR
python3 $cases/ir_case.py "$work/ir"
case_run ir_good     0 "IR VDD: worst drop 1.300 mV (0.108% of 1.2 V) at u_cell_11" \
  $python scripts/handoff.py ir --level rfbe_deflate --out "$work/out" --ir "$work/ir/good"
case_run ir_unparsed 1 "VDD.voltage.csv:7: unparsed line" \
  $python scripts/handoff.py ir --level rfbe_deflate --out "$work/out" --ir "$work/ir/bad"

# ---------------------------------------------------------------- manifest
mkdir -p "$work/package/rfbe_deflate"
echo scan > "$work/package/rfbe_deflate/rfbe_deflate_scan.txt"
echo netlist > "$work/package/rfbe_deflate/rfbe_deflate.v"
manifest() {
  python3 scripts/handoff.py manifest --out "$work/package" --work "$work/work" --run test
}
check() {
  python3 scripts/handoff.py check --out "$work/package" --work "$work/work" --levels
}
case_run manifest_write   0 "manifest of 2 files" manifest
case_run manifest_good    0 "check PASS: no levels, manifest of 2 files" check
echo changed > "$work/package/rfbe_deflate/rfbe_deflate.v"
case_run manifest_changed 1 "rfbe_deflate.v differs from the manifest" check
rm "$work/package/rfbe_deflate/rfbe_deflate.v"
case_run manifest_deleted 1 "FAIL missing file $work/package/rfbe_deflate/rfbe_deflate.v" check
echo extra > "$work/package/extra.txt"
case_run manifest_unlisted 1 "extra.txt is not in the manifest" check
case_run expected_missing 1 "FAIL missing file $work/package/rfbe_deflate/rfbe_deflate.gds" \
  python3 scripts/handoff.py check --out "$work/package" --work "$work/work" --levels rfbe_deflate

# ---------------------------------------------------------------- constraints
mkdir -p "$work/sdc/rfbe_deflate/sdc"
cp $cases/sdc/rfbe_deflate.v "$work/sdc/rfbe_deflate/"
for mode in func shift bist; do
  for corner in slow typ fast; do
    cp $cases/sdc/good.sdc "$work/sdc/rfbe_deflate/sdc/${mode}_$corner.sdc"
  done
done
check_sdc() {
  python3 scripts/handoff.py check-sdc --level rfbe_deflate --out "$work/sdc" --work "$work/work"
}
case_run sdc_good      0 "rfbe_deflate sdc/bist_fast.sdc read by sta: 1 clocks" check_sdc
mv "$work/sdc/rfbe_deflate/sdc/shift_typ.sdc" "$work/shift_typ.sdc"
case_run sdc_missing   1 "FAIL rfbe_deflate/sdc/shift_typ.sdc cannot be read: missing or empty file" check_sdc
sed 's/in_valid}\]$/in_ready}]/' "$work/shift_typ.sdc" > "$work/sdc/rfbe_deflate/sdc/shift_typ.sdc"
case_run sdc_unmatched 1 "unmatched object in sdc: Warning 366: shift_typ.sdc line 8, port 'in_ready' not found." check_sdc
cp "$work/shift_typ.sdc" "$work/sdc/rfbe_deflate/sdc/shift_typ.sdc"
echo "set_clock_skew 0.100" >> "$work/sdc/rfbe_deflate/sdc/bist_fast.sdc"
case_run sdc_unknown   1 "error in sdc: Error: bist_fast.sdc, 14 invalid command name \"set_clock_skew\"" check_sdc

# ---------------------------------------------------------------- metal fill
# A fill-effect folder with SPEF headers only, against a packaged extraction
mkdir -p "$work/fill" "$work/out/rfbe_deflate" "$work/work/inputs/rfbe_deflate"
spef_header() {
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "rfbe_deflate"\n*DATE "%s"\n*C_UNIT %s PF\n*R_UNIT 1 OHM\n' "$1" "$2"
}
for corner in slow typ fast; do
  scale=$(case $corner in slow) echo 1.12;; typ) echo 1;; fast) echo 0.88;; esac)
  spef_header filled "$scale" > "$work/fill/filled_$corner.spef"
done
spef_header bare 1 > "$work/fill/bare.spef"
spef_header package 1 > "$work/out/rfbe_deflate/rfbe_deflate_typ.spef"
echo "*D_NET n1 0.5" >> "$work/out/rfbe_deflate/rfbe_deflate_typ.spef"
echo "units 1000" > "$work/fill/fill.rects"
echo 0.5 > "$work/fill/fill_share.txt"
fill_timing() {
  $python scripts/handoff.py timing --level rfbe_deflate --out "$work/out" --work "$work/work" --fill "$work/fill"
}
case_run fill_share    1 "fill_share.txt: fill share 0.5, not 1" fill_timing
echo 1 > "$work/fill/fill_share.txt"
case_run fill_database 1 "bare.spef differs from $work/out/rfbe_deflate/rfbe_deflate_typ.spef: the fill-effect run is of another database" \
  fill_timing
rm "$work/fill/filled_typ.spef"
case_run fill_missing  1 "FAIL missing or empty file $work/fill/filled_typ.spef" fill_timing

# ---------------------------------------------------------------- partition views
# The package's views against a stand-in for the files that the top reads
mkdir -p "$work/views/rfbe_deflate" "$work/root/build/rfbe_deflate"
for name in rfbe_deflate.lef rfbe_deflate_slow.lib rfbe_deflate_typ.lib rfbe_deflate_fast.lib; do
  echo "$name" > "$work/views/rfbe_deflate/$name"
  echo "$name" > "$work/root/build/rfbe_deflate/$name"
done
views() {
  python3 scripts/handoff.py $1 --out "$work/views" --work "$work/work" --root "$work/root" --run test --levels
}
case_run views_manifest 0 "manifest of 4 files" views manifest
case_run views_good     0 "check PASS: no levels, manifest of 4 files" views check
echo rewritten > "$work/root/build/rfbe_deflate/rfbe_deflate_typ.lib"
case_run views_differ   1 "views/rfbe_deflate/rfbe_deflate_typ.lib differs from $work/root/build/rfbe_deflate/rfbe_deflate_typ.lib, which signoff/rfbe_chip.toml reads" \
  views check

# ---------------------------------------------------------------- inputs
# Each GDS names the files it was made from, as gds.mk writes them
for level in rfbe_deflate rfbe_chip; do
  mkdir -p "$work/from/$level"
  for name in final.odb final.def final.v final.gds scan_chains.txt $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib; do
    echo "$level $name" > "$work/from/$level/$name"
  done
done
( cd "$work/from" && sha256sum rfbe_deflate/final.def > rfbe_deflate/final.gds.sources &&
  sha256sum rfbe_chip/final.def rfbe_deflate/final.gds > rfbe_chip/final.gds.sources )
snapshot() {
  python3 scripts/handoff.py snapshot --from "$work/from" --work "$work/work"
}
touch -d '-1 hour' "$work/from/rfbe_chip/final.v"
case_run snapshot_netlist  1 "final.v is older than $work/from/rfbe_chip/final.odb" snapshot
touch "$work/from/rfbe_chip/final.v"
echo "rfbe_deflate final.gds, second run" > "$work/from/rfbe_deflate/final.gds"
case_run snapshot_two_runs 1 "rfbe_deflate/final.gds differs from the file that $work/from/rfbe_chip/final.gds was made from" snapshot
# The same bytes written again later, as a rerun with unchanged results does
echo "rfbe_deflate final.gds" > "$work/from/rfbe_deflate/final.gds"
touch -d '+1 hour' "$work/from/rfbe_deflate/final.odb" "$work/from/rfbe_deflate/final.def" "$work/from/rfbe_deflate/final.v"
case_run snapshot_good     0 "rfbe_chip inputs copied from $work/from/rfbe_chip" snapshot
echo rewritten > "$work/from/rfbe_chip/final.odb"
case_run input_changed     1 "FAIL $work/from/rfbe_chip/final.odb changed while the handoff ran" \
  python3 scripts/handoff.py check --out "$work/package" --work "$work/work" --levels rfbe_chip

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
