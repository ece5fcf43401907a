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

# ---------------------------------------------------------------- early launch
# vi_ready has 7.0 ns from vi_clk to the pin and irq its core period, and the
# 16 mA pad into 10 pF takes about 4.6 ns of that at the slow corner. Each
# launch register is moved from its leaf to the net above its tree's first
# buffer (the clock pad or clock mux output), ahead of the other registers
# of its clock, and is listed as a register clocked apart in the sign-off
# configuration. Hung straight on that net, irq_reg saw 288 ps of clock-pin
# slew at the typical corner from the clock pad 1,080 um away, and
# vi_ready_reg 165 ps from the clock mux (r10): each now gets a clock buffer
# of its own beside it. The repair that follows covers setup and hold on
# their inputs.
foreach pattern {*vi_ready_reg *u_regs/irq_reg} {
  set launch_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_sdf*} $pattern]
  if {[llength $launch_cells] != 1} {
    error "FLOW: [llength $launch_cells] launch registers match $pattern, not 1"
  }
  set launch_clock [[sta::sta_to_db_inst $launch_cells] findITerm CLK]
  set launch_root [$launch_clock getNet]
  set launch_before [get_property [sta_pin $launch_clock] arrival_max_rise]
  while {1} {
    set driver [net_driver $launch_root]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      error "FLOW: no buffered tree above [plain [$launch_clock getNet]]"
    }
    set launch_root [[[$driver getInst] findITerm A] getNet]
    set above_driver [net_driver $launch_root]
    if {$above_driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$above_driver getInst] getMaster] getName]]} {
      break
    }
  }
  $launch_clock disconnect
  $launch_clock connect $launch_root
  estimate_parasitics -placement
  lassign [[$launch_clock getInst] getLocation] x y
  set launch_name [lindex [split [plain [[$launch_clock getInst] getName]] /] end]
  insert_buffer -buffer_cell [lindex $cts_buffers 1] -load_pins [sta_pin $launch_clock] \
    -location [list [flow_um $x] [flow_um $y]] -buffer_name ${launch_name}_clock \
    -net_name ${launch_name}_clock_net
  estimate_parasitics -placement
  puts [format "FLOW: %s clocked from %s, clock pin %.3f ns, was %.3f" [get_full_name $launch_cells] \
    [plain [$launch_root getName]] [get_property [sta_pin $launch_clock] arrival_max_rise] $launch_before]
}

# ---------------------------------------------------------------- test clock entry
# In mode shift clk drives every domain, and the video tree hung from a leaf
# of the core tree at its mux's test input. Its registers then came 0.87 ns
# after the core registers on average at the slow corner, and 38 of them
# over the 1.2 ns port skew of mode shift (r12, up to 1.95 ns). The test
# input is moved up the core tree to the net from which the video registers'
# mean arrival meets the core registers' mean. A buffer beside that net's
# driver takes the long wire, so the core tree sees one more input only.
# Mode func does not use this input.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set test_mux [flow_inst u_core/u_vi_clk_mux/u_mux]
set test_input [$test_mux findITerm A1]
set mux_out [get_pins u_core/u_vi_clk_mux/u_mux/X]
set mux_delay [expr {[get_property $mux_out arrival_max_rise] -
                     [get_property [get_pins u_core/u_vi_clk_mux/u_mux/A0] arrival_max_rise]}]
set video_depth [expr {[mean_arrival [all_registers -rise_clock vi_clk -clock_pins]] -
                       [get_property $mux_out arrival_max_rise]}]
set core_mean [mean_arrival [all_registers -rise_clock core_clk -clock_pins]]
set entry_target [expr {$core_mean - $mux_delay - $video_depth}]
set entry_before [get_property [sta_pin $test_input] arrival_max_rise]
set entry_net ""
set entry_best ""
foreach net [sta::find_all_clk_nets] {
  if {![string match clknet_*_p2c_clk [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  # allowance for the buffer and the wire to the mux
  set gap [expr {abs([get_property [sta_pin $driver] arrival_max_rise] + 0.35 - $entry_target)}]
  if {$entry_best eq "" || $gap < $entry_best} {
    set entry_best $gap
    set entry_net $net
  }
}
if {$entry_net eq ""} {
  error "FLOW: no core tree net for the video mux's test input"
}
$test_input disconnect
$test_input connect $entry_net
estimate_parasitics -placement
lassign [[[net_driver $entry_net] getInst] getLocation] x y
insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [sta_pin $test_input] \
  -location [list [flow_um $x] [flow_um $y]] -buffer_name vi_test_clock -net_name vi_test_clock_net
estimate_parasitics -placement
puts [format "FLOW: video mux test input on %s, %.3f ns for %.3f, was %.3f; video depth %.3f, core mean %.3f" \
  [$entry_net getName] [get_property [sta_pin $test_input] arrival_max_rise] $entry_target $entry_before \
  $video_depth $core_mean]

# ---------------------------------------------------------------- near sinks
# Sign-off read 146 ps of clock-pin slew at the typical corner against 150 at
# u_vin/pixel_data[0]_reg, 280 um from the buf_8 leaf that drives it and three
# other registers (r11), under the 300 um at which the shared step gives a
# sink a buffer of its own. At the top every register and latch more than
# 200 um from its net's driver gets one, after the balancing. Clock gates are
# left out: the check does not count them, and beside a gate in the full band
# under tb1 such a buffer was legalized 276 um away (r12). The hold repair
# below covers the few tens of picoseconds this moves the registers.
set near_buffers 0
foreach net [sta::find_all_clk_nets] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [pin_centre $driver] dx dy
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] in $kit_sram_list ||
        [string match *lgcp* [$master getName]] || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set distance [flow_um [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$distance <= 200.0} {
      continue
    }
    incr near_buffers
    insert_buffer -buffer_cell [lindex $cts_buffers 1] -load_pins [sta_pin $iterm] \
      -location [list [flow_um $x] [flow_um $y]] -buffer_name clknear_$near_buffers \
      -net_name clknear_net_$near_buffers
    puts [format "FLOW: clknear_%d beside %s, %.0f um from its driver" $near_buffers \
      [plain [[$iterm getInst] getName]] $distance]
  }
}
estimate_parasitics -placement
puts "FLOW: $near_buffers buffers beside clock pins over 200 um from their driver"

# ---------------------------------------------------------------- test mode net
# test_mode stands under case analysis in every mode, and repair leaves a
# constant net alone, so its pad drove all 21 bypass and clock muxes at 2.4
# ns of slew at sign-off (r06). Its case is lifted for one electrical repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- partition resets
# Flat timing of both netlists read removal at the partition's pipe_rst_n
# 0.16 ns worse at the fast corner than the partition's view did (-0.043 ns
# against +0.118 at the top, r07). Each reset pin of the partition gets a
# delay cell in front of it, left of the pin. Both reset inputs keep over
# 3 ns of setup slack at the slow corner.
foreach pin_name {rst_n pipe_rst_n} {
  set reset_pin [[flow_inst $partition] findITerm $pin_name]
  set box [$reset_pin getBBox]
  set location [list [expr {[flow_um [$box xMin]] - 6.0}] [flow_um [$box yMin]]]
  insert_buffer -buffer_cell $reset_delay_cell -load_pins [sta_pin $reset_pin] -location $location \
    -buffer_name ${pin_name}_partition_delay -net_name ${pin_name}_partition_net
}
estimate_parasitics -placement

# ---------------------------------------------------------------- repair scope
# With both corners loaded the forwarded clock's latency mixes them, so repair
# would chase stream-port misses that a session of one corner does not show.
# The stream ports, balanced above, are left out of this session's repair.
set_false_path -to [get_ports {so_data* so_valid}]
