# ============================================================================
# setup.tcl : rfbe_deflate partition settings
# ============================================================================

set level          rfbe_deflate
set level_kind     partition

# ---------------------------------------------------------------- synthesis
set scan_enable_net     scan_en
set clock_period_ps     8470

# ---------------------------------------------------------------- floorplan
# The partition's outline at the top, 1,650 by 690 um in the north-east
set die_area       {0 0 1650 690}
set core_area      {4.8 3.78 1645.44 684.18}

# instance            master                            x        y        orientation
set macros {
  u_link0/u_macro     RM_IHPSG13_1P_512x64_c2_bm_bist    4.80   492.84   R0
  u_link1/u_macro     RM_IHPSG13_1P_512x64_c2_bm_bist    4.80     3.78   MX
  u_hist/u_macro      RM_IHPSG13_1P_512x64_c2_bm_bist  860.96   492.84   R0
  u_head/u_macro      RM_IHPSG13_1P_512x16_c2_bm_bist  860.96     3.78   MX
}
set macro_halo          20

# Input and control ports face the ZRLE encoder on the west edge, the output
# stream leaves from the east part of the south edge toward the framer.
#   ports                                               edge    from     to
set pin_groups {
  {clk rst_n pipe_rst_n test_mode scan_en in_* restart
   depth* bist_* scan_in*}                              left     220     470
  {out_* scan_out*}                                     bottom  1200    1600
}
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal4

# ---------------------------------------------------------------- routing
set signal_layers         Metal1-Metal5
set route_layers          Metal2-Metal5

# ---------------------------------------------------------------- power
set strap_pitch_tm1       75.6
set strap_width_tm1       4.0
set macro_strap_pitch_m5  20.0
set macro_strap_width_m5  2.4

# ---------------------------------------------------------------- placement
set place_density         0.60
set scan_chains           4
set scan_in_pins          {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_pins         {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
