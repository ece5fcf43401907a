#!/bin/bash
# ============================================================================
# run.sh : plumbing unit benches and their fault runs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/plumbing
out=${PLUMBING_BUILD:-$root/build/plumbing_unit}
mkdir -p "$out"
cd "$root"

failures=0
passes=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# ---------------------------------------------------------------- tools and kit
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
            RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$kit/$file" ] || { echo "FAIL missing kit model: $kit/$file"; exit 1; }
done
macros="$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x16_c2_bm_bist.v
        $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ---------------------------------------------------------------- helpers
# compile NAME TOP FILES...
compile() {
  local name=$1 top=$2
  shift 2
  if ! iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" -s "$top" "$@" > "$out/$name.compile.log" 2>&1; then
    cat "$out/$name.compile.log"
    fail "$name: compile"
    return 1
  fi
}

# expect_pass NAME LOG_TAG [PLUSARGS...]: the run must end with its PASS line
expect_pass() {
  local name=$1 tag=$2
  shift 2
  timeout 120 vvp -n "$out/$name.vvp" "$@" > "$out/$tag.log" 2>&1
  if grep -q "^PASS $name" "$out/$tag.log" && ! grep -q "^FAIL\|^ERROR" "$out/$tag.log"; then
    echo "pass $tag: $(grep "^PASS" "$out/$tag.log")"
    passes=$((passes + 1))
  else
    grep "^ERROR\|^FAIL" "$out/$tag.log" | head -5
    fail "$tag (log $out/$tag.log)"
  fi
}

# expect_fail NAME LOG_TAG PLUSARGS...: a deliberately broken run must be caught
expect_fail() {
  local name=$1 tag=$2
  shift 2
  timeout 120 vvp -n "$out/$name.vvp" "$@" > "$out/$tag.log" 2>&1
  if grep -q "^FAIL $name" "$out/$tag.log"; then
    echo "pass $tag: the fault was caught"
    passes=$((passes + 1))
  else
    fail "$tag: the fault went unnoticed (log $out/$tag.log)"
  fi
}

sync_files="rtl/rfbe_sync.sv rtl/rfbe_reset_sync.sv tb/kit_cells.sv"

# ---------------------------------------------------------------- BIST engine
if compile bist_tb bist_tb $here/bist_tb.sv rtl/rfbe_bist.sv rtl/rfbe_sram_512x64.sv \
     rtl/rfbe_sram_512x16.sv $macros; then
  expect_pass bist_tb bist
  expect_fail bist_tb bist_break +break_guard
fi

# ---------------------------------------------------------------- SPI and registers
if compile spi_regs_tb spi_regs_tb $here/spi_regs_tb.sv rtl/rfbe_spi.sv rtl/rfbe_regs.sv rtl/rfbe_sync.sv; then
  expect_pass spi_regs_tb spi_regs
  expect_fail spi_regs_tb spi_regs_break +break
fi

# ---------------------------------------------------------------- video FIFO
if compile vin_tb vin_tb $here/vin_tb.sv rtl/rfbe_vin.sv rtl/rfbe_async_fifo.sv rtl/rfbe_sync.sv; then
  expect_pass vin_tb vin_phase0 +phase=0
  expect_pass vin_tb vin_phase1 +phase=2.9 +vi_half=5.03
  expect_pass vin_tb vin_fast_video +phase=1.3 +vi_half=3.6
  expect_pass vin_tb vin_phase2 +phase=3.3 +vi_half=4.98 +core_half=4.3
  expect_fail vin_tb vin_break +break
fi

# ---------------------------------------------------------------- output FIFO and serializer
if compile sout_tb sout_tb $here/sout_tb.sv rtl/rfbe_sout.sv rtl/rfbe_async_fifo.sv $sync_files; then
  expect_pass sout_tb sout_100mhz
  expect_pass sout_tb sout_fast +so_half=3.9
  expect_pass sout_tb sout_slow +so_half=6.1
  expect_fail sout_tb sout_break +break
fi

# ---------------------------------------------------------------- framer against the model
if compile framer_tb framer_tb $here/framer_tb.sv rtl/rfbe_framer.sv rtl/rfbe_skid_buffer.sv; then
  for seed in 1 2 3; do
    case_dir=$out/framer_seed$seed
    mkdir -p "$case_dir"
    if python3 $here/framer_case.py generate "$case_dir" $seed > "$case_dir/generate.log" 2>&1; then
      expect_pass framer_tb framer_seed$seed +dir=$case_dir
      if python3 $here/framer_case.py check "$case_dir" > "$case_dir/check.log" 2>&1 \
           && grep -q "^PASS framer check" "$case_dir/check.log"; then
        echo "pass framer_seed$seed model check: $(head -1 "$case_dir/check.log")"
        passes=$((passes + 1))
      else
        grep "ERROR\|FAIL\|Error" "$case_dir/check.log" | head -5
        fail "framer_seed$seed model check"
      fi
    else
      cat "$case_dir/generate.log"
      fail "framer_seed$seed: generate"
    fi
  done
  case_dir=$out/framer_break
  mkdir -p "$case_dir"
  python3 $here/framer_case.py generate "$case_dir" 1 > /dev/null 2>&1
  timeout 120 vvp -n "$out/framer_tb.vvp" +dir=$case_dir +break > "$case_dir/sim.log" 2>&1
  if python3 $here/framer_case.py check "$case_dir" > "$case_dir/check.log" 2>&1; then
    fail "framer_break: a corrupted byte went unnoticed"
  elif grep -q "^FAIL framer check" "$case_dir/check.log"; then
    echo "pass framer_break: the fault was caught"
    passes=$((passes + 1))
  else
    fail "framer_break: the check did not run (log $case_dir/check.log)"
  fi
fi

# ---------------------------------------------------------------- core with stand-in encoders
core_files=$(sed -n 's/^ *"\(rtl\/[a-z_0-9]*\.sv\)".*/\1/p' design.json \
             | grep -v "rfbe_chip.sv\|rfbe_encoder.sv\|rfbe_deflate.sv\|rfbe_color.sv\|rfbe_hextile.sv\|rfbe_zrle.sv")
for extra in rtl/rfbe_async_fifo.sv rtl/rfbe_skid_buffer.sv rtl/rfbe_test_mux.sv; do
  echo "$core_files" | grep -q "$extra" || core_files="$core_files $extra"
done
if compile core_tb core_tb $here/core_tb.sv $core_files $here/standin_encoder.sv $here/standin_deflate.sv \
     tb/kit_cells.sv $macros; then
  expect_pass core_tb core
  expect_pass core_tb core_resets_100mhz +case=soft_resets
  expect_pass core_tb core_resets_skew +case=soft_resets +vi_half=5.3 +so_half=5.71 +vi_start=1.13 +so_start=2.71
  expect_pass core_tb core_resets_slow +case=soft_resets +clk_half=4.3 +vi_half=7.9 +so_half=6.37 \
    +vi_start=4.07 +so_start=0.23
  expect_pass core_tb core_bist_hold +case=bist_hold
  expect_pass core_tb core_vi_stopped +case=vi_stopped
  expect_pass core_tb core_so_stopped +case=so_stopped +so_half=4.6
  timeout 120 vvp -n "$out/core_tb.vvp" +case=bist_hold +break > "$out/core_break.log" 2>&1
  if grep -q "^FAIL core_tb" "$out/core_break.log" && grep -q "went 0 at" "$out/core_break.log"; then
    echo "pass core_break: the fault was caught"
    passes=$((passes + 1))
  else
    fail "core_break: pins cleared between clock edges went unnoticed (log $out/core_break.log)"
  fi
fi

# ---------------------------------------------------------------- summary
echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
