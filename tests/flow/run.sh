#!/usr/bin/env bash
# ============================================================================
# run.sh : floorplan and CI checks must fail on wrong settings and reports
# ============================================================================
# Usage: run.sh [STAGE] [--chip CHIP_STAGE]. The partition's cases need its
# report and database of STAGE, from 'make ci-flow' or a full run; with
# --chip, the chip's cases need the reports of both levels at CHIP_STAGE.

set -u
cd "$(dirname "$0")/../.."

stage=3_1_global_place
chip_stage=""
while [ $# -gt 0 ]; do
  case $1 in
    --chip) chip_stage=$2; shift 2 ;;
    *) stage=$1; shift ;;
  esac
done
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

# A case: level, stage, settings and report, the exit code expected, and the
# line that must name the fault
case_run() {
  local name=$1 level=$2 at=$3 settings=$4 facts=$5 expect=$6 line=$7
  shift 7
  python3 scripts/check_floorplan.py --level "$level" --stage "$at" \
    --settings "$settings" --report "$facts" "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$code" -ne "$expect" ]; then
    result fail "$name: exit $code, expected $expect"; tail -5 "$work/$name.log"; return
  fi
  if [ -n "$line" ] && ! grep -q "^$line" "$work/$name.log"; then
    result fail "$name: no line '$line'"; return
  fi
  result ok "$name"
}

# A settings file changed by sed, which must change it
edited() {
  local name=$1 source=$2 expression=$3
  sed -E "$expression" "$source" > "$work/$name.tcl"
  if cmp -s "$source" "$work/$name.tcl"; then
    result fail "$name: the setting was not changed"
    return 1
  fi
}

# A report changed by a Python statement on 'facts'
edited_report() {
  local name=$1 source=$2 statement=$3
  python3 - "$source" "$work/$name.json" "$statement" <<'PYTHON'
import json, sys
facts = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(facts, open(sys.argv[2], "w"))
PYTHON
}

if [ ! -f "$report" ]; then
  result fail "report $report missing: run make ci-flow first"
  echo "$passed passed, $failed failed"
  exit 1
fi

# ---------------------------------------------------------------- partition as built
part=flow/rfbe_deflate/setup.tcl
case_run as_built rfbe_deflate "$stage" "$part" "$report" 0 ""

# ---------------------------------------------------------------- flipped macro
if edited flipped "$part" 's#^(  u_link1/u_macro .*)MX( \\)$#\1R0\2#'; then
  case_run flipped_link1 rfbe_deflate "$stage" "$work/flipped.tcl" "$report" 1 "FAIL setting orientation u_link1/u_macro"
fi

# ---------------------------------------------------------------- no keep-out
if edited halo "$part" 's#^set macro_halo( +)[0-9.]+#set macro_halo\10#'; then
  case_run no_keep_out rfbe_deflate "$stage" "$work/halo.tcl" "$report" 1 "FAIL macro keep-out set"
fi

# ---------------------------------------------------------------- second column moved
# The settings derive the column from the channel; the database keeps the
# macros where the run put them.
if edited channel "$part" 's#^set column_channel( +)[0-9.]+#set column_channel\1120#'; then
  case_run moved_column rfbe_deflate "$stage" "$work/channel.tcl" "$report" 1 "FAIL macro where set u_hist/u_macro"
fi

# ---------------------------------------------------------------- former outline
edited_report outline "$report" 'facts["die"] = [0.0, 0.0, 1650.0, 690.0]'
case_run former_outline rfbe_deflate "$stage" "$part" "$work/outline.json" 1 "FAIL die outline"

# ---------------------------------------------------------------- uneven chains
edited_report uneven "$report" 'facts["chains"][0]["length"] = int(facts["chains"][0]["length"] * 1.2) + 1'
case_run uneven_chains rfbe_deflate "$stage" "$part" "$work/uneven.json" 1 "FAIL scan chain lengths"

# ---------------------------------------------------------------- signal pin on TopMetal2
edited_report layer "$report" 'next(pin for pin in facts["pins"] if pin["use"] == "SIGNAL")["layer"] = "TopMetal2"'
case_run pin_layer rfbe_deflate "$stage" "$part" "$work/layer.json" 1 "FAIL pin layer"

# ---------------------------------------------------------------- signal wire on TopMetal2
edited_report wire_layer "$report" 'facts["wire_paths_by_layer"] = {"Metal2": 10, "TopMetal2": 1}'
case_run wire_layer rfbe_deflate "$stage" "$part" "$work/wire_layer.json" 1 "FAIL signal wires on Metal1 to Metal5"

# ---------------------------------------------------------------- report without a section
edited_report truncated "$report" 'del facts["chains"]'
case_run no_chains rfbe_deflate "$stage" "$part" "$work/truncated.json" 1 "FAIL inputs readable"

# ---------------------------------------------------------------- CI checks
# The database checks must fail on a flipped macro, on a constraint that
# names a missing port and on inputs left without a clocked input delay.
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
  grep -v '^set_input_delay .*\$data_inputs' constraints/rfbe_deflate/ports.sdc > "$work/ports.sdc"
  sed "s#constraints/rfbe_deflate/ports.sdc#$work/ports.sdc#" constraints/rfbe_deflate/func.sdc > "$work/unclocked.sdc"
  if cmp -s constraints/rfbe_deflate/ports.sdc "$work/ports.sdc"; then
    result fail "ci_unclocked_inputs: the constraints were not changed"
  else
    checks ci_unclocked_inputs "FLOW CHECK FAIL: [0-9]* unconstrained endpoints" FLOW_SDC="$work/unclocked.sdc"
  fi
fi

# ---------------------------------------------------------------- chip
if [ -n "$chip_stage" ]; then
  chip=flow/rfbe_chip/setup.tcl
  chip_report=build/rfbe_chip/reports/${chip_stage}_floorplan.json
  part_report=build/rfbe_deflate/reports/${chip_stage}_floorplan.json
  if [ ! -f "$chip_report" ] || [ ! -f "$part_report" ]; then
    result fail "chip reports of $chip_stage missing: run make flow first"
  else
    case_run chip_as_built rfbe_chip "$chip_stage" "$chip" "$chip_report" 0 "" --partition-report "$part_report"
    edited_report crowded "$chip_report" 'facts["cell_area_um2"] *= 1.5'
    case_run chip_utilization rfbe_chip "$chip_stage" "$chip" "$work/crowded.json" 1 "FAIL flat utilization" \
      --partition-report "$part_report"
    edited_report pitch "$chip_report" '
south = sorted((pad for pad in facts["pads"] if pad["box"][1] < facts["core"][1] and pad["master"].startswith("sg13g2_IOPad")), key=lambda pad: pad["box"][0])
for pad in south[len(south) // 2:]:
    pad["box"][0] -= 30.0
    pad["box"][2] -= 30.0'
    case_run chip_pad_pitch rfbe_chip "$chip_stage" "$chip" "$work/pitch.json" 1 "FAIL south pad pitch" \
      --partition-report "$part_report"
    if edited band "$chip" 's#^set south_band( +)[0-9.]+#set south_band\1260#'; then
      case_run chip_south_band rfbe_chip "$chip_stage" "$work/band.tcl" "$chip_report" 1 "FAIL macro where set u_core/u_tile_writer/u_tb1/u_macro" \
        --partition-report "$part_report"
    fi
  fi

  # A leaf net of the partition's tree given the loads of another must
  # break the fanout limit
  tree=build/rfbe_deflate/${chip_stage}.odb
  mkdir -p "$work/tree"
  cat > "$work/merge.tcl" <<TCL
read_db $tree
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_*leaf* [\$net getName]]} {
    lappend leaves [list [llength [\$net getITerms]] \$net]
  }
}
set leaves [lsort -integer -decreasing -index 0 \$leaves]
set into [lindex \$leaves 0 1]
foreach iterm [[lindex \$leaves 1 1] getITerms] {
  if {[\$iterm isInputSignal]} {
    \$iterm disconnect
    \$iterm connect \$into
  }
}
write_db $work/tree/${chip_stage}.odb
TCL
  if openroad -no_init -no_splash -exit "$work/merge.tcl" > "$work/merge.log" 2>&1; then
    checks ci_clock_fanout "FLOW CHECK FAIL: 1 clock nets above a fanout of 8" \
      FLOW_OUT="$work/tree" FLOW_STAGE="$chip_stage" FLOW_SDC=constraints/rfbe_deflate/func.sdc
  else
    result fail "ci_clock_fanout: no merged tree"; tail -5 "$work/merge.log"
  fi
fi

# ---------------------------------------------------------------- routing markers
# flow_check_route must stop a stage on any marker of the router's report
route_check() {
  local name=$1 report=$2 expect=$3 line=$4
  tclsh > "$work/$name.log" 2>&1 <<TCL
set handle [open flow/common.tcl]
set text [read \$handle]
close \$handle
if {![regexp {proc flow_check_route \{report\} \{.*?\n\}\n} \$text body]} {
  puts "no proc flow_check_route"
  exit 3
}
eval \$body
if {[catch {flow_check_route $report} message]} {
  puts \$message
  exit 1
}
TCL
  local code=$?
  if [ "$code" -ne "$expect" ]; then
    result fail "$name: exit $code, expected $expect"; tail -3 "$work/$name.log"
  elif ! grep -q "^$line" "$work/$name.log"; then
    result fail "$name: no line '$line'"; tail -3 "$work/$name.log"
  else
    result ok "$name"
  fi
}
route_check route_markers tests/cases/flow_route/markers.rpt 1 "FLOW: detailed routing left 2 markers"
route_check route_clean tests/cases/flow_route/clean.rpt 0 "FLOW: 0 markers left by detailed routing"

# ---------------------------------------------------------------- guides
# flow/guides.tcl on the partition's database after a global route: the
# check passes, fails once a load is moved to another net outside an
# incremental session (as removed buffers leave their merged nets), and
# passes again after guide_mend.
guide_case() {
  local name=$1 line=$2
  if grep -q "^$line" "$work/guides.log"; then
    result ok "$name"
  else
    result fail "$name: no line '$line'"; tail -5 "$work/guides.log"
  fi
}
if [ ! -f "$database" ]; then
  result fail "guides: database $database missing"
else
  cat > "$work/guides.tcl" <<TCL
source flow/guides.tcl
read_db $database
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion
if {[catch {guide_check} message]} {
  puts "CASE routed: \$message"
} else {
  puts "CASE routed: passed"
}
# The first two-pin net, and the first input pin of another net that lies
# over 100 um from every guide of it
set block [ord::get_db_block]
set target ""
foreach net [\$block getNets] {
  if {[\$net getSigType] eq "SIGNAL" && [llength [\$net getITerms]] == 2 && [llength [\$net getBTerms]] == 0} {
    set target \$net
    break
  }
}
set far 100000
set moved ""
foreach net [\$block getNets] {
  if {\$net eq \$target || [\$net getSigType] ne "SIGNAL"} continue
  foreach iterm [\$net getITerms] {
    if {![\$iterm isInputSignal]} continue
    set pin [\$iterm getBBox]
    set near 0
    foreach guide [\$target getGuides] {
      set box [\$guide getBox]
      if {[\$box xMin] - \$far <= [\$pin xMax] && [\$pin xMin] <= [\$box xMax] + \$far &&
          [\$box yMin] - \$far <= [\$pin yMax] && [\$pin yMin] <= [\$box yMax] + \$far} {
        set near 1
      }
    }
    if {!\$near} {
      set moved \$iterm
      break
    }
  }
  if {\$moved ne ""} break
}
if {\$target eq "" || \$moved eq ""} {
  puts "CASE moved: no net and pin to move"
  exit 3
}
\$moved disconnect
\$moved connect \$target
puts "CASE moved pin: [\$target getName] at [[\$moved getInst] getName]/[[\$moved getMTerm] getName]"
if {[catch {guide_check} message]} {
  puts "CASE moved: \$message"
} else {
  puts "CASE moved: passed"
}
if {[catch {guide_mend -allow_congestion} message]} {
  puts "CASE mended: \$message"
} else {
  puts "CASE mended: passed"
}
TCL
  openroad -no_init -no_splash -exit "$work/guides.tcl" > "$work/guides.log" 2>&1
  guide_case guides_routed "CASE routed: passed"
  guide_case guides_moved_pin "CASE moved: FLOW: pins outside the routing guides: "
  guide_case guides_mended "CASE mended: passed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
