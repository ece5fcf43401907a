# ============================================================================
# board.sdc : board drivers and loads at the pads
# ============================================================================

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ---------------------------------------------------------------- loads
# Every output pad drives a 10 pF trace and receiver
set_load 10.000 [all_outputs]
