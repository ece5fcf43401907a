# ============================================================================
# crossings.sdc : bounds between the asynchronous clocks
# ============================================================================

# Every crossing ends in a two-flop synchronizer (Gray pointers, toggles, soft resets) or in a
# register that a synchronized toggle enables (FIFO words, held SPI requests and read data).
# Each path is bounded by one core period, so that a Gray pointer never shows two changing bits
# to its synchronizer and held data settles before the toggle that qualifies it.

# ---------------------------------------------------------------- video FIFO
# Write pointer, FIFO words, framing-error toggle and the video side's reset state into core_clk
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks vi_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks vi_clk] -to [get_clocks core_clk]
# Read pointer and the video reset into vi_clk
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vi_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vi_clk]

# ---------------------------------------------------------------- output FIFO
# Write pointer, FIFO words and the stream reset into so_clk
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks so_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks so_clk]
# Read pointer and the stream side's reset state into core_clk
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks so_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks so_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- SPI handshake
# Request toggle, held address and write data into core_clk
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Read data, held from the dummy byte until the MISO register loads it
set_max_delay 8.470 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
