# ============================================================================
# final.tcl : final database, netlist, DEF and extraction
# ============================================================================

source [file dirname [info script]]/common.tcl

flow_read_liberty slow
read_db $out/$::env(FLOW_ROUTED).odb

# ---------------------------------------------------------------- checks
check_placement -verbose
check_antennas -report_file $out/reports/6_antenna.rpt

# ---------------------------------------------------------------- views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $kit_fill_cells $out/final.v

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef

# One copy a corner at that corner's RC: capacitance scaled by the unit in
# the header, as the sign-off command scales its own nominal extraction,
# resistance unchanged
set handle [open $out/final.spef]
set text [read $handle]
close $handle
foreach corner $kit_corners {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $kit_rc_scale($corner) PF"]
  if {$scaled eq $text && $kit_rc_scale($corner) != 1.0} {
    error "FLOW: final.spef has no '*C_UNIT 1 PF' line"
  }
  set handle [open $out/final_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
