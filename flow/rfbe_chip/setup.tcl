# ============================================================================
# setup.tcl : rfbe_chip top-level settings
# ============================================================================

set level          rfbe_chip
set level_kind     top

# ---------------------------------------------------------------- synthesis
set scan_enable_net     p2c_scan_en
set clock_period_ps     8470

# ---------------------------------------------------------------- floorplan
# Die and core from the 53% flat utilization at 3.5 to 1. The core corners
# sit on the site and row grid, so the core is 3,550.08 by 1,009.26 um.
set die_area       {0 0 4230 1690}
set core_area      {340.32 340.2 3890.4 1349.46}

# Seal ring and bond pad outside the 180 um I/O cells
set io_offset           140
set bond_pad            bondpad_70x70
set bond_pad_offset     {5 -70}

# West to east on the north and south rows, south to north on the others
set pads_north {
  pad_test_mode pad_vdd0 pad_vss0 pad_scan_en pad_irq pad_vdd1 pad_vss1
  pad_rst_n pad_clk pad_spi_sclk pad_vdd2 pad_vss2 pad_spi_cs_n pad_spi_mosi
  pad_vdd3 pad_vss3 pad_spi_miso
}
set pads_south {
  pad_vi_data0 pad_vi_data1 pad_vi_data2 pad_vi_data3 pad_vi_data4
  pad_vi_data5 pad_vi_data6 pad_vi_data7 pad_vi_clk pad_vi_data8
  pad_vi_data9 pad_vi_data10 pad_vi_data11 pad_vi_data12 pad_vi_data13
  pad_vi_data14 pad_iovdd0 pad_iovss0 pad_vi_data15 pad_vi_valid pad_vi_first
  pad_vi_ready pad_so_ready pad_so_clk pad_so_data0 pad_so_data1 pad_so_data2
  pad_so_data3 pad_so_clk_out pad_so_data4 pad_so_data5 pad_so_data6
  pad_so_data7 pad_so_valid pad_iovdd1 pad_iovss1
}
set pads_east  {pad_iovdd2 pad_iovss2}
set pads_west  {pad_iovdd3 pad_iovss3}

# Tile buffers in two columns with a 100 um gap, tb1 and tb3 on the 200 um
# south band. The partition sits flush in the north-east corner on the
# Metal2 and Metal3 track grid.
# instance                              master                            x        y        orientation
set macros {
  u_core/u_tile_writer/u_tb0/u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist   340.32  1158.12   R0
  u_core/u_tile_writer/u_tb2/u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist  1224.96  1158.12   R0
  u_core/u_tile_writer/u_tb1/u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist   340.32   540.20   MX
  u_core/u_tile_writer/u_tb3/u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist  1224.96   540.20   MX
  u_core/u_deflate                      rfbe_deflate                     2240.16   659.40   R0
}
set macro_halo          20
set partition           u_core/u_deflate

# ---------------------------------------------------------------- routing
set signal_layers         Metal1-Metal5
set route_layers          Metal2-Metal5

# ---------------------------------------------------------------- power
set ring_width            6.0
set ring_spacing          2.0
set ring_offset           3.0
set strap_pitch_tm1       75.6
set strap_width_tm1       4.0
set strap_pitch_tm2       75.6
set strap_width_tm2       4.0
set macro_strap_pitch_m5  20.0
set macro_strap_width_m5  2.4

# ---------------------------------------------------------------- placement
set place_density         0.45
set scan_chains           4
set scan_in_pins {
  pad_vi_data0/p2c pad_vi_data1/p2c pad_vi_data2/p2c pad_vi_data3/p2c
}
set scan_out_pins {
  u_core/u_scan_out_mux0/u_mux/A1 u_core/u_scan_out_mux1/u_mux/A1
  u_core/u_scan_out_mux2/u_mux/A1 u_core/u_scan_out_mux3/u_mux/A1
}
