# ============================================================================
# kit.tcl : IHP SG13G2 views, corners and cell lists
# ============================================================================

set kit_root      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_io_lef    $kit_root/sg13g2_io/lef/sg13g2_io.lef
set kit_sram_list {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# ---------------------------------------------------------------- corners
# Cell, SRAM and pad corner names differ, so each corner lists its own files.
set kit_corners {slow typ fast}
set kit_corner_cell(slow) slow_1p08V_125C
set kit_corner_cell(typ)  typ_1p20V_25C
set kit_corner_cell(fast) fast_1p32V_m40C
set kit_corner_sram(slow) slow_1p08V_125C
set kit_corner_sram(typ)  typ_1p20V_25C
set kit_corner_sram(fast) fast_1p32V_m55C
set kit_corner_io(slow)   slow_1p08V_3p0V_125C
set kit_corner_io(typ)    typ_1p2V_3p3V_25C
set kit_corner_io(fast)   fast_1p32V_3p6V_m40C

proc kit_liberty {corner {with_io 1}} {
  global kit_root kit_sram_list kit_corner_cell kit_corner_sram kit_corner_io
  set files [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$kit_corner_cell($corner).lib]
  foreach sram $kit_sram_list {
    lappend files $kit_root/sg13g2_sram/lib/${sram}_$kit_corner_sram($corner).lib
  }
  if {$with_io} {
    lappend files $kit_root/sg13g2_io/lib/sg13g2_io_$kit_corner_io($corner).lib
  }
  return $files
}

# Outlines from the macros' LEF, for floorplans derived in the settings
set kit_sram_size(RM_IHPSG13_1P_512x64_c2_bm_bist) {784.48 191.34}
set kit_sram_size(RM_IHPSG13_1P_512x16_c2_bm_bist) {236.8 191.34}

# A value rounded down, up or to the nearest multiple of a pitch, printed
# without binary noise
proc kit_snap {value pitch {mode round}} {
  set steps [expr {$mode eq "down" ? floor($value / $pitch + 1e-9) :
                   $mode eq "up" ? ceil($value / $pitch - 1e-9) : round($value / $pitch)}]
  return [expr {round($steps * $pitch * 1000.0) / 1000.0}]
}

proc kit_sram_lefs {} {
  global kit_root kit_sram_list
  set files {}
  foreach sram $kit_sram_list {
    lappend files $kit_root/sg13g2_sram/lef/$sram.lef
  }
  return $files
}

# ---------------------------------------------------------------- cell lists
# Pads out of mapping, or ABC uses input pads as buffers. The clock gates are
# placed by synthesis only, and sg13g2_sdfbbp_1 has no non-scan twin.
set kit_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_sdfbbp_1
  sg13g2_dfrbp_2
}

set kit_tie_high     {sg13g2_tiehi L_HI}
set kit_tie_low      {sg13g2_tielo L_LO}
set kit_port_buffer  sg13g2_buf_2
set kit_clock_gate   sg13g2_slgcp_1
set kit_clock_gates  {sg13g2_slgcp_1 sg13g2_lgcp_1}
set kit_lockup_latch sg13g2_dllrq_1
set kit_site         CoreSite
set kit_site_width   0.48
set kit_row_height   3.78
set kit_track_pitch  {0.48 0.42}
set kit_grid         0.005
set kit_fill_cells   {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# Free row space takes decoupling cells, and fill only where a gap is
# narrower than sg13g2_decap_4. The wider fill cells stay out, since the
# filler placer takes the widest cell first.
set kit_decap_cells  {sg13g2_decap_8 sg13g2_decap_4}
set kit_row_fill     {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_io_fillers   {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set kit_antenna_cell {sg13g2_antennanp A}
set kit_rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ---------------------------------------------------------------- wire parasitics
# Per micron, in kilohm and picofarad, fitted by flow/rc_fit.py to the
# partition's extraction in run r04 (13,686 nets, median error 10.5%). The
# technology LEF's values gave about 60% of the extracted capacitance, so
# repair at global route passed nets that missed by 2.7 ns once routed.
set kit_layer_rc {
  Metal2 4.3746e-04 1.4888e-04
  Metal3 4.4087e-04 1.5829e-04
  Metal4 4.3403e-04 1.4080e-04
  Metal5 4.3969e-04 1.7410e-04
}
# Length-weighted means over the four layers, for estimates before routing
set kit_wire_rc {4.385e-04 1.578e-04}

# Sign-off times the slow corner at maximum and the fast one at minimum RC,
# 12% off nominal (303.3, 270.8 and 238.3 pF of wire in run r04)
array set kit_rc_scale {slow 1.12 typ 1.00 fast 0.88}

