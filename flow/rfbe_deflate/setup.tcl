# ============================================================================
# setup.tcl : rfbe_deflate partition settings
# ============================================================================

set level          rfbe_deflate
set level_kind     partition

# ---------------------------------------------------------------- synthesis
set scan_enable_net     scan_en
set clock_period_ps     8470

# ---------------------------------------------------------------- floorplan
# The partition's outline at the top, 1,900 by 780 um in the north-east. The
# core lies ten sites in from the west and east edges and one row in from
# the south and north, on the site and row grid.
set die_size       {1900 780}
set die_area       [list 0 0 {*}$die_size]
set core_x0        [kit_snap [expr {10 * $kit_site_width}] $kit_site_width]
set core_y0        $kit_row_height
set core_x1        [kit_snap [expr {[lindex $die_size 0] - 10 * $kit_site_width}] $kit_site_width down]
set core_y1        [kit_snap [expr {[lindex $die_size 1] - $core_y0}] $kit_row_height down]
set core_area      [list $core_x0 $core_y0 $core_x1 $core_y1]

# link1 (MX) and link0 (R0) lie flush with the south and north core edges and
# face each other across the loop channel. head (MX) and hist (R0) form the
# second column, beyond a channel of about 70 um.
set link_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set head_master    RM_IHPSG13_1P_512x16_c2_bm_bist
lassign $kit_sram_size($link_master) sram_width sram_height
set column_channel 72
set north_y        [kit_snap [expr {$core_y1 - $sram_height}] $kit_grid]
set second_x       [kit_snap [expr {$core_x0 + $sram_width + $column_channel}] $kit_site_width up]

# instance            master          x             y             orientation
set macros [list \
  u_link0/u_macro     $link_master    $core_x0      $north_y      R0 \
  u_link1/u_macro     $link_master    $core_x0      $core_y0      MX \
  u_hist/u_macro      $link_master    $second_x     $north_y      R0 \
  u_head/u_macro      $head_master    $second_x     $core_y0      MX \
]
set macro_halo          20

# Input and control ports face the ZRLE encoder on the west edge, across the
# loop channel. The output stream leaves from the east part of the south edge
# toward the framer.
set west_from      [expr {round($core_y0 + $sram_height + 25)}]
set west_to        [expr {round($north_y - 25)}]
set south_from     [expr {[lindex $die_size 0] - 450}]
set south_to       [expr {[lindex $die_size 0] - 50}]
#   ports                                               edge    from          to
set pin_groups [list \
  {clk rst_n pipe_rst_n test_mode scan_en in_* restart
   depth* bist_* scan_in*}                              left    $west_from    $west_to \
  {out_* scan_out*}                                     bottom  $south_from   $south_to \
]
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
# Every cell within 150 um of a spare group's nearest cell
set spare_distance        150
set spare_clock_net       clk
# Shared ties: the Liberty fanout limit, and a pin box of at most 120 um
set tie_fanout            8
set tie_span              120
set place_density         0.60
set scan_chains           4
set scan_in_pins          {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_pins         {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# ---------------------------------------------------------------- clock tree
# Liberty's fanout limit of 8 binds the tree's leaves and the clusters of
# clock gates alike. Buffers every 200 um gave 0.25 ns less latency than
# every 100 um, for the same spread.
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_gate_diameter     100
set cts_buffer_distance   200
# Gated branches are balanced to within this of their clock's median
# register latency, with delay cells of about this delay at the slow corner
set cts_balance_tolerance 0.15
set cts_delay_cell        sg13g2_dlygate4sd1_1
set cts_delay_step        0.28
# Each SRAM clock pin is hung this far up its tree (flow/cts.tcl), for the
# read paths, whose access takes 6.8 ns of the period at the slow corner
set sram_clock_advance    0.8
# Repair after the tree and at global route aims this far above zero, for
# the metal fill that the chip draws over the partition, which took up to
# 0.2 ns off the worst endpoints in run r14 (fill effect)
set setup_margin          0.2
set hold_margin           0.05
