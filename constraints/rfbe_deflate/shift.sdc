# ============================================================================
# shift.sdc : scan shift and capture of the deflate partition
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name core_clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Test mode at the top: every reset follows rst_n. scan_en stays free, so that shift and capture
# paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- environment and ports
source constraints/rfbe_deflate/derates.sdc
source constraints/rfbe_deflate/ports.sdc

# ---------------------------------------------------------------- scan enable
# scan_en comes from its pad through the top, which takes 60% of the shift period
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.000 [get_ports scan_en]
