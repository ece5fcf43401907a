# ============================================================================
# clocks.sdc : functional clocks of the chip
# ============================================================================

# ---------------------------------------------------------------- sources
create_clock -name core_clk -period  8.470 [get_ports clk]
create_clock -name vi_clk   -period 10.000 [get_ports vi_clk]
create_clock -name so_clk   -period 10.000 [get_ports so_clk]
create_clock -name spi_clk  -period 40.000 [get_ports spi_sclk]

# ---------------------------------------------------------------- forwarded stream clock
create_generated_clock -name so_fwd_clk -source [get_ports so_clk] -master_clock so_clk \
  -divide_by 1 [get_ports so_clk_out]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 0.254 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {vi_clk so_clk so_fwd_clk}]
set_clock_uncertainty -setup 1.200 [get_clocks spi_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]
