# ============================================================================
# stream.sdc : stream-out port against the forwarded clock
# ============================================================================

# ---------------------------------------------------------------- data
set stream_ports [get_ports {so_data* so_valid}]
set_output_delay -clock so_fwd_clk -max -1.500 $stream_ports
set_output_delay -clock so_fwd_clk -min  1.500 $stream_ports

# so_clk_out is so_clk itself, buffered to the pad, and the launch registers run on so_clk, so
# data and forwarded clock leave on the same edge. Setup is checked on that edge, which is
# tighter than the default next edge and removes no path.
set_multicycle_path -setup 0 -to $stream_ports
# Hold is checked on that same edge too, so the window above holds data within 1.5 ns of it
set_multicycle_path -hold -1 -to $stream_ports

# ---------------------------------------------------------------- forwarded clock
# so_clk_out carries so_fwd_clk, which starts at the pin, so no data path ends there and the
# stream ports above are timed against it. The timer counts an output without an output delay as
# unconstrained, so the pin takes one against so_clk, of which it is a copy.
set_output_delay -clock so_clk 0.000 [get_ports so_clk_out]

# ---------------------------------------------------------------- so_ready
# so_ready is asynchronous and meets a two-flop synchronizer in so_clk. Its input delay names
# so_clk, the synchronizer's clock, because the timer counts the first stage as unconstrained
# when no clocked path reaches it. The maximum delay below sets the bound.
set_input_delay -clock so_clk 0.000 [get_ports so_ready]
# Half an so_clk period from the pin keeps the stop latency within the four bytes that the SoC allows.
set_max_delay 5.000 -ignore_clock_latency -from [get_ports so_ready]
# No hold check: so_ready moves at any time, whatever clock its input delay names
set_false_path -hold -from [get_ports so_ready]
