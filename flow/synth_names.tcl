# ============================================================================
# synth_names.tcl : synthesis netlist written with Yosys cell names
# ============================================================================

source [file dirname [info script]]/synth.tcl

# Same netlist as 1_synth.v, with each cell named by its hierarchy path
write_verilog -noattr -noexpr -nohex -nodec -norename $::env(FLOW_OUT)/1_synth_names.v
