# ============================================================================
# write_netlist.tcl : logic netlist of a placed database
# ============================================================================

read_db $::env(SCAN_DB)

# Fill, decoupling cells, antenna diodes, I/O fillers, corners and bond pads
# have no logic model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
