# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file dirname [info script]]/common.tcl

flow_load $out/3_1_global_place.odb
set_routing_layers -signal $route_layers
flow_dont_use
flow_free_scan_enable

# ---------------------------------------------------------------- port buffers
# A partition's ports each get a buffer, so that the top sees one known
# driver and load at every pin. The top's ports end on pads.
if {$level_kind ne "top"} {
  buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
}

# ---------------------------------------------------------------- spares and ties
source $flow_dir/spares.tcl
source $flow_dir/ties.tcl

# Supplies first, since global_connect passes over a dont-touch cell. The
# flip-flops stay free, because the tree builder stops on a dont-touch sink.
global_connect
set_dont_touch [get_cells $spare_cells]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose
global_connect

flow_save 3_place
