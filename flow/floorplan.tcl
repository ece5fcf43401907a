# ============================================================================
# floorplan.tcl : outline, macros, pins, scan flops and grid
# ============================================================================

source [file dirname [info script]]/common.tcl

# ---------------------------------------------------------------- netlist
flow_read_lefs
flow_read_liberty slow
read_verilog $out/1_synth.v
link_design $level
flow_read_sdc $::env(FLOW_SDC)
flow_timing_setup

# ABC's buffers go, and repair_design later adds those that placement needs
remove_buffers

# ---------------------------------------------------------------- outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $kit_site

# Tracks on the cells' own grid for Metal1 to Metal5
lassign $kit_track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $route_layers

# ---------------------------------------------------------------- macros
foreach {name master x y orientation} $macros {
  set inst [flow_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "FLOW: $name is [[$inst getMaster] getName], not $master"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Halo as hard blockages inside the core, so that no cell is placed against
# a macro
set core [[flow_block] getCoreArea]
foreach {name master x y orientation} $macros {
  set box [[flow_inst $name] getBBox]
  create_blockage -region [list \
    [expr {max([flow_um [$box xMin]] - $macro_halo, [flow_um [$core xMin]])}] \
    [expr {max([flow_um [$box yMin]] - $macro_halo, [flow_um [$core yMin]])}] \
    [expr {min([flow_um [$box xMax]] + $macro_halo, [flow_um [$core xMax]])}] \
    [expr {min([flow_um [$box yMax]] + $macro_halo, [flow_um [$core yMax]])}]]
}

# ---------------------------------------------------------------- level
source $flow_dir/$level/floorplan.tcl

# ---------------------------------------------------------------- scan flops
# Scan flops are swapped in before the grid is built, because scan_replace
# stops on this kit once the grid exists.
scan_replace
puts "FLOW: [llength [get_cells -filter {ref_name =~ sg13g2_sdf*}]] scan flops"

# ---------------------------------------------------------------- power
source $flow_dir/$level/pdn.tcl
pdngen
global_connect

flow_save 2_floorplan
