# ============================================================================
# spi.sdc : SPI target pins against spi_sclk
# ============================================================================

# ---------------------------------------------------------------- MOSI
# The master sets MOSI up 5 ns before the rising edge and holds it 5 ns after
set_input_delay -clock spi_clk -max 35.000 [get_ports spi_mosi]
set_input_delay -clock spi_clk -min  5.000 [get_ports spi_mosi]

# ---------------------------------------------------------------- chip select
# spi_cs_n moves only between 5 ns after one rising edge and 5 ns before the next. The late
# bound is given from the falling edge, so that the release of the transfer reset is checked
# against the next rising edge at the rising-edge registers and the next falling edge at the
# MISO register, and the early bound from the rising edge.
set_input_delay -clock spi_clk -clock_fall -max 15.000 [get_ports spi_cs_n]
set_input_delay -clock spi_clk -min 5.000 -add_delay [get_ports spi_cs_n]

# ---------------------------------------------------------------- MISO
# MISO leaves on the falling edge and must be valid 5 ns before the next rising edge
set_output_delay -clock spi_clk -max 5.000 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.000 [get_ports spi_miso]
