# ============================================================================
# pdn.tcl : rfbe_deflate power grid ending on TopMetal1
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cells
# The TopMetal1 straps are the partition's supply pins; the top reaches
# them from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
  -pitch $strap_pitch_tm1 -offset 10 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- SRAMs
# Metal5 straps cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
define_pdn_grid -name sram -macro -cells $kit_sram_list -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width_m5 \
  -pitch $macro_strap_pitch_m5 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
