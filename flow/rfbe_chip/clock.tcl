# ============================================================================
# clock.tcl : rfbe_chip forwarded clock and repair scope
# ============================================================================

# ---------------------------------------------------------------- forwarded clock
# so_clk_out leaves from the top of the so_clk tree, while the stream data
# leave launch registers lower down, after their clock-to-output and, for
# so_data[3:0], the scan-out mux, and a falling output leaves the pad about
# 0.6 ns sooner than a rising one. Delay cells in front of the clock pad's
# own driver move the clock edge at the pin to where setup and hold slack of
# the window come out equal at the slow corner. The data's latest late and
# earliest early arrivals come from slow-corner paths, and the clock's early
# arrival is taken as 0.95 / 1.05 of its late one (the derates of every
# mode). The clock's late arrival is then due at
#   (latest + earliest + setup - hold uncertainty) / (1 + ratio)
# with so_fwd_clk's uncertainties.
proc stream_arrivals {delay} {
  set times {}
  foreach end [find_timing_paths -to [get_ports {so_data* so_valid}] -path_delay $delay -scenes slow \
                 -group_path_count 100 -endpoint_path_count 2] {
    lappend times [get_property [lindex [get_property $end points] end] arrival]
  }
  return $times
}
set ratio [expr {0.95 / 1.05}]
set spread [expr {0.300 - 0.050}]
set latest [tcl::mathfunc::max {*}[stream_arrivals max]]
set earliest [tcl::mathfunc::min {*}[stream_arrivals min]]
set target [expr {($latest + $earliest + $spread) / (1 + $ratio)}]

# A tree buffer drives the pad, so that its input edge stays sharp
set clock_pad [sta::sta_to_db_pin [get_pins pad_so_clk_out/c2p]]
set clock_out [get_pins pad_so_clk_out/pad]
lassign [[[net_driver [$clock_pad getNet]] getInst] getLocation] x y
set location [list [flow_um $x] [flow_um $y]]
insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [sta_pin $clock_pad] -location $location \
  -buffer_name so_clk_out_driver -net_name so_clk_out_driver_net
estimate_parasitics -placement
set driver_input [[[net_driver [$clock_pad getNet]] getInst] findITerm A]

# Delay cells while the clock is short of a whole cell, then the smallest
# tree buffer to within half of its own delay
set start [get_property $clock_out arrival_max_rise]
set count 0
foreach {cell stop} [list $cts_delay_cell 1.0 [lindex $cts_buffers 0] 0.5] {
  set step 0.0
  while {$target - [get_property $clock_out arrival_max_rise] > max($step * $stop, 0.03)} {
    if {[incr count] > 30} {
      error "FLOW: the forwarded clock is still early after 30 cells"
    }
    set before [get_property $clock_out arrival_max_rise]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $driver_input] -location $location \
      -buffer_name so_clk_out_delay_$count -net_name so_clk_out_delay_net_$count
    estimate_parasitics -placement
    set step [expr {[get_property $clock_out arrival_max_rise] - $before}]
  }
}
puts [format "FLOW: so_clk_out at the pin %.3f ns for %.3f, moved from %.3f by %d cells; data %.3f to %.3f ns" \
  [get_property $clock_out arrival_max_rise] $target $start $count $earliest $latest]

# ---------------------------------------------------------------- repair scope
# With both corners loaded the forwarded clock's latency mixes them, so repair
# would chase stream-port misses that a session of one corner does not show.
# The stream ports, balanced above, are left out of this session's repair.
set_false_path -to [get_ports {so_data* so_valid}]
