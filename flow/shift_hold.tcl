# ============================================================================
# shift_hold.tcl : hold repair of the shift mode after the clock tree
# ============================================================================

source [file dirname [info script]]/common.tcl

# In shift mode every domain runs from clk, so paths between the functional
# domains' trees, asynchronous and without hold checks in the functional
# mode, are timed on one clock. They are repaired here with the shift
# constraints.
flow_load $out/4_1_cts.odb $::env(FLOW_SDC_SHIFT) {slow fast}
set_routing_layers -signal $route_layers
flow_dont_use
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin -verbose

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

flow_save 4_cts
