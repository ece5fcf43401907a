# ============================================================================
# pdn.tcl : rfbe_chip core ring, straps and macro grids
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD   -pin_pattern {^VDD$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$} -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core
# The ring joins the vdd and vss pins of the pads, which are fed by the four
# VDD and VSS pad pairs on the north edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch_tm2 \
  -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAMs
define_pdn_grid -name sram -macro -cells $kit_sram_list -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width_m5 \
  -pitch $macro_strap_pitch_m5 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- partition
# Its grid ends on TopMetal1: the top's TopMetal2 straps drop onto it.
define_pdn_grid -name partition -macro -cells rfbe_deflate -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
