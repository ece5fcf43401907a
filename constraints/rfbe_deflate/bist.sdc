# ============================================================================
# bist.sdc : memory BIST mode of the deflate partition
# ============================================================================

source constraints/rfbe_deflate/func.sdc

# ---------------------------------------------------------------- macros
# The BIST engine owns hist, head, link0 and link1 during a run, so their BIST ports are the ones in use
set_case_analysis 1 [get_pins u_*/u_macro/A_BIST_EN]
