# ============================================================================
# func.sdc : functional mode of the deflate partition
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name core_clk -period 8.470 [get_ports clk]
set_clock_uncertainty -setup 0.254 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Functional mode: the scan and test paths of the partition are off
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in use, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- environment and ports
source constraints/rfbe_deflate/derates.sdc
source constraints/rfbe_deflate/ports.sdc
