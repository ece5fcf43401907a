# ============================================================================
# setup.tcl : settings of the small scan netlists
# ============================================================================

set level          scan_case
set level_kind     block
set scan_chains    2
set scan_in_pins   {scan_in[0] scan_in[1]}
set scan_out_pins  {scan_out[0] scan_out[1]}
