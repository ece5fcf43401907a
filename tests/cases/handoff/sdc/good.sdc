# ============================================================================
# good.sdc : resolved constraints of the small partition
# ============================================================================

create_clock -name core_clk -period 8.4700 [get_ports {clk}]
set_clock_uncertainty -setup 0.2540 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {in_valid}]
set_load -pin_load 0.0500 [get_ports {out_valid}]
set_input_delay 5.0820 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {out_reg/CLK}] [get_ports {in_valid}]
set_output_delay 5.0820 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {in_reg/CLK}] [get_ports {out_valid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
