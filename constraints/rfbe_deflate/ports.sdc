# ============================================================================
# ports.sdc : partition port budgets as shares of the period
# ============================================================================

# ---------------------------------------------------------------- environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The partition's timing views are written with partition_views set and the clock pin left
# undriven, because write_timing_model would count the driver into every arc of the view
if {!([info exists ::partition_views] && $::partition_views)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
# Each output drives the top's short wire to the framer or regs and one register input
set_load 0.050 [all_outputs]

source /opt/signoff/sdc.tcl
set period  [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- streams and control
# Every input comes from a register at the top, whose wire to the west edge takes 60% of the
# period. The partition's own register at the port keeps the remaining 40%.
set data_inputs [get_ports {in_valid in_data* in_count* in_last out_ready restart depth* bist_start scan_in*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $data_inputs
set_input_delay {*}$outside -min 0.000 $data_inputs

# Every output leaves a register at the port. The top's wire to the framer or regs and its
# capture register take 60% of the period.
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.000 [all_outputs]

# ---------------------------------------------------------------- resets
# Both resets leave the last stage of a reset synchronizer at the top, which takes 25% of the
# period. The rest is left to the reset tree inside, which reaches every register.
set reset_inputs [get_ports {rst_n pipe_rst_n}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $reset_inputs
set_input_delay {*}$outside -min 0.000 $reset_inputs
