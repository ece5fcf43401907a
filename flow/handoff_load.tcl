# ============================================================================
# handoff_load.tcl : one corner of a final database and its SPEF
# ============================================================================

source [file dirname [file normalize [info script]]]/common.tcl

# As flow_load, with the corner's own SPEF in place of the final one, which
# holds nominal RC, and each SDC file that the mode lists
proc handoff_load {corner sdc_files} {
  flow_read_liberty $corner
  read_db $::env(HANDOFF_ODB)
  flow_timing_setup $corner
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  set unmatched 0
  foreach sdc $sdc_files {
    flow_read_sdc $sdc
    incr unmatched $::flow_unmatched_constraints
  }
  set ::flow_unmatched_constraints $unmatched
  set_propagated_clock [all_clocks]
}
