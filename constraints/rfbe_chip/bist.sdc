# ============================================================================
# bist.sdc : memory BIST mode of the chip
# ============================================================================

source constraints/rfbe_chip/func.sdc

# ---------------------------------------------------------------- tile buffers
# The BIST engine owns every tile-buffer macro during a run, so their BIST ports are the ones in use
set_case_analysis 1 [get_pins u_core/u_tile_writer/u_tb*/u_macro/A_BIST_EN]
