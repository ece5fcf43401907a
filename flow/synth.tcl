# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import
source [file dirname [info script]]/kit.tcl

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_OUT)
set period   $::env(FLOW_PERIOD_PS)
set scan_net $::env(FLOW_SCAN_ENABLE)

set cell_lib [lindex [kit_liberty slow 0] 0]
set dont_use {}
foreach cell $kit_dont_use {
  lappend dont_use -dont_use $cell
}

# ---------------------------------------------------------------- read
foreach lib [kit_liberty slow] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions]
foreach module $::env(FLOW_BLACKBOX) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# ---------------------------------------------------------------- registers
# Arrays are mapped to one flop a bit before any optimization, and equal
# flops stay apart until mapping, so that every RTL register keeps a flop of
# its own name for the sign-off comparison with the RTL. Merged and
# late-mapped, 1,028 partition registers were not shown equal (r06).
yosys proc -norom
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}

# ---------------------------------------------------------------- generic
# State registers keep the RTL's encoding
synth -top $top -nofsm -run :check
opt_clean -purge

# ---------------------------------------------------------------- clock gates
# Test enables are tied low here and moved to the scan enable after flattening.
clockgate -pos $kit_clock_gate GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# ---------------------------------------------------------------- mapping
setattr -unset keep {t:$_*DFF*_} {t:$_DLATCH*_}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 8.0"
close $constraints
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib {*}$dont_use \
  -constr $out/abc.constr -D $period
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low

# Registers named after their outputs keep the hierarchy in the flat netlist
yosys rename -wire -suffix _reg t:sg13g2_df* t:sg13g2_sdf*
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib

# ---------------------------------------------------------------- flatten
scratchpad -set flatten.separator /
flatten
opt_clean -purge

# Clock gates from synthesis: SCE to the scan enable, so that every gated
# clock runs during shift while capture still exercises the enables.
set gates [split [string trim [tee -q -s result.string select -list t:$kit_clock_gate]] "\n"]
set moved 0
foreach entry $gates {
  set cell [string range $entry [expr {[string first / $entry] + 1}] end]
  if {[string first clockgate $cell] < 0} {
    continue
  }
  if {[string index $cell 0] ne "\$"} {
    set cell "\\$cell"
  }
  yosys cd $top
  connect -port $cell SCE "\\$scan_net"
  yosys cd ..
  incr moved
}
puts "FLOW: $moved synthesis clock gates moved to $scan_net"

splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ---------------------------------------------------------------- write
tee -q -o $out/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
