# ============================================================================
# core.sdc : reset and interrupt pins in functional modes
# ============================================================================

# ---------------------------------------------------------------- reset
# rst_n is asserted asynchronously and released through a synchronizer in each clock domain.
# One core period bounds its way to every synchronizer and to the SPI registers.
set_max_delay 8.470 -ignore_clock_latency -from [get_ports rst_n]
# No hold check: rst_n has no clock
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- interrupt
# The SoC takes the level interrupt through its own synchronizer, so no board time is kept
set_output_delay -clock core_clk -max 0.000 [get_ports irq]
set_output_delay -clock core_clk -min 0.000 [get_ports irq]
