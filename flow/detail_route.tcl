# ============================================================================
# detail_route.tcl : detailed routing on Metal2 to Metal5
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/guides.tcl

set_thread_count $route_threads
flow_read_liberty slow
read_db $out/5_1_grt.odb
guide_check

# ---------------------------------------------------------------- route
set_routing_layers -signal $route_layers -clock $route_layers
file mkdir $out/reports
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- antennas
# Wires that the router lengthened can break the ratio again: repair and
# route once more while any net is over.
set rounds 0
while {[check_antennas -report_file $out/reports/5_2_antenna.rpt] > 0 && $rounds < 3} {
  incr rounds
  remove_fillers
  repair_antennas [lindex $kit_antenna_cell 0] -iterations 5 -ratio_margin 30
  filler_placement $kit_row_fill
  global_connect
  detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "FLOW: antenna rounds after routing: $rounds"
flow_check_route $out/reports/5_2_route_drc.rpt
check_placement -verbose
global_connect

flow_save 5_route
