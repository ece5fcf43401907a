# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

flow_load $out/2_floorplan.odb
set_routing_layers -signal $route_layers
flow_dont_use

# ---------------------------------------------------------------- placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ---------------------------------------------------------------- scan
set scan_enable [[flow_block] findNet $scan_enable_net]
if {$scan_enable eq "NULL"} {
  error "FLOW: no scan enable net $scan_enable_net"
}
lassign [scan_stitch [scan_plan] $scan_enable] chains lockups

set handle [open $out/scan_chains.txt w]
puts $handle "# Written by flow/global_place.tcl: chain, shift cycles, first and last element"
foreach chain $chains {
  lassign $chain index length first last elements
  puts $handle [format "chain %d length %d first %s last %s elements %d" $index $length \
    [string map {\\ {}} $first] [string map {\\ {}} $last] $elements]
}
puts $handle "lockups $lockups"
close $handle
puts "FLOW: [llength $chains] scan chains, $lockups lockup latches"

# Lockups and their ties join the supplies
global_connect

flow_save 3_1_global_place
