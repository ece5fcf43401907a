# ============================================================================
# video.sdc : video-in port against vi_clk
# ============================================================================

# ---------------------------------------------------------------- pixels
set pixel_ports [get_ports {vi_data* vi_valid vi_first}]
set_input_delay -clock vi_clk -max 7.500 $pixel_ports
set_input_delay -clock vi_clk -min 1.000 $pixel_ports

# ---------------------------------------------------------------- flow control
# The source samples vi_ready from 0.5 ns to 7.0 ns after the vi_clk edge
set_output_delay -clock vi_clk -max  3.000 [get_ports vi_ready]
set_output_delay -clock vi_clk -min -0.500 [get_ports vi_ready]
