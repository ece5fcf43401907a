# ============================================================================
# shift.sdc : scan shift and capture on the core clock
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name core_clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Test mode: the clock muxes run every domain from clk and every reset follows rst_n.
# scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- environment
source constraints/rfbe_chip/derates.sdc
source constraints/rfbe_chip/board.sdc

# ---------------------------------------------------------------- tester
# The tester drives every input, scan_en and the chain inputs on vi_data[3:0] among them, 5 ns
# after the rising clk edge and holds it to the next one. The SPI's falling-edge flops capture
# at 20 ns in test mode, so they keep 15 ns. Outputs are strobed 5 ns before the next edge, which
# leaves the falling-edge launches (spi_miso, so_clk_out) a half period less the pad delay.
set tester_inputs [get_ports {vi_data* vi_valid vi_first so_ready spi_cs_n spi_mosi scan_en}]
set_input_delay  -clock core_clk -max  5.000 $tester_inputs
set_input_delay  -clock core_clk -min  5.000 $tester_inputs
set_output_delay -clock core_clk -max  5.000 [all_outputs]
set_output_delay -clock core_clk -min  0.000 [all_outputs]

# ---------------------------------------------------------------- reset
# The partition's reset pins count as unconstrained when no clocked path reaches them, so
# rst_n names clk, 5 ns after its edge like every tester input, and the tester stops clk
# while it moves rst_n
set_input_delay -clock core_clk 5.000 [get_ports rst_n]
# rst_n reaches every register directly in test mode. Half the shift cycle bounds that tree.
set_max_delay 20.000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check: rst_n moves only while clk is stopped
set_false_path -hold -from [get_ports rst_n]
