# ============================================================================
# write_netlist.tcl : logic netlist of a placed database
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
