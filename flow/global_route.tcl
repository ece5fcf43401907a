# ============================================================================
# global_route.tcl : global routing, repair, antennas and fill
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/guides.tcl

flow_load $out/4_cts.odb $::env(FLOW_SDC) {slow fast}
set_routing_layers -signal $route_layers -clock $route_layers
flow_dont_use
flow_free_scan_enable

# ---------------------------------------------------------------- partition edge
# The partition's abstract carries no antenna values, so a diode stands
# beside each of its inputs and beside each gate that it drives.
proc place_diode {net x y name} {
  global kit_antenna_cell
  set block [flow_block]
  set master [[ord::get_db] findMaster [lindex $kit_antenna_cell 0]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [lindex $kit_antenna_cell 1]] connect $net
}

if {$level_kind eq "top"} {
  set block_inst [flow_inst $partition]
  set diodes 0
  foreach iterm [$block_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $net [$box xMin] [$box yMin] partition_diode_[incr diodes]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y partition_diode_[incr diodes]
      }
    }
  }
  puts "FLOW: $diodes antenna diodes at the partition's edge"
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- SRAM inputs
# An SRAM's address and control inputs bring 38 to 69 times their gate area
# in the macro's own metal (ANTENNAPARTIALMETALAREA), and the stricter
# antenna deck read an address net of the partition at a cumulative ratio of
# 256 (r07), since its driver joins it only on Metal4. Each of these pins
# gets a diode beside it, on the side of the macro's pin edge.
#
# A data or mask input whose net also reaches another SRAM gets one too. The
# link SRAMs share their write data and mask across the loop channel, and
# the stricter deck read three such nets at 200.71 to 207.56 on Metal4 (runs
# r12 to r15: A_DIN[9], A_DIN[42] and A_BM[41] of u_link0 and u_link1).
#
# At the top, data inputs of one SRAM alone read 206.84 (r16: A_DIN[36] of
# u_tb2, A_DIN[19] of u_tb3), so every data input gets a diode.
#
# Tie nets get none: the tie cell's diffusion protects them, and a diode
# would count as a load against the tie's fanout limit.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sram_inputs [dict create]
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] in $kit_sram_list} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        dict incr sram_inputs [$net getName]
      }
    }
  }
}
set diodes 0
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] ni $kit_sram_list} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [tie_driven $net]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(BIST_)?(ADDR|REN|WEN|MEN|EN|DIN)\M} $pin] &&
        !([regexp {^A_(BIST_)?BM\[} $pin] && [dict get $sram_inputs [$net getName]] > 1)} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ?
                 [$outline yMin] - [flow_dbu 4] : [$outline yMax] + [flow_dbu 1]}]
    place_diode $net [$box xMin] $y sram_diode_[incr diodes]
  }
}
puts "FLOW: $diodes antenna diodes at SRAM address, control and data inputs and at shared mask inputs"
if {$diodes} {
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- repair scope
# With both corners loaded a forwarded clock's latency mixes them, so these
# outputs, balanced with the clock tree, stay out of this session's repair.
if {[llength $repair_skip_outputs]} {
  set_false_path -to [get_ports $repair_skip_outputs]
}

# ---------------------------------------------------------------- global route
# Metal2 carries most cell pins, so its capacity is cut hardest. The stock
# flat adjustment left detailed routing twice as long.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $out/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
puts "FLOW: global route, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ---------------------------------------------------------------- repair
# A buffer on a long pad net can land in the pad ring, hundreds of microns
# from the nearest row.
set place_reach {2000 400}

# Each repair moves cells, so the moved nets are routed again before the
# next one reads the parasitics.
# Nets at the SRAM pins came out of extraction up to 37% above their
# estimate here (r05), so the margins are wider than at placement.
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement -max_displacement $place_reach
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer" \
  -max_passes 200 -verbose

# repair_timing can string rebuffer cells along one path and then fail on
# it. Where the level asks for it, every chain of them is taken out and the
# repair runs again without new buffers.
if {$remove_rebuffer_chains} {
  set chained {}
  foreach inst [[flow_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "FLOW: [llength $chained] chained rebuffer cells removed"
  if {[llength $chained]} {
    # Removal under parasitics from the global route crashed in the router's
    # removeNet (top of r17, four runs), and ran clean under placement
    # parasitics on the same database
    estimate_parasitics -placement
    remove_buffers {*}$chained
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap" \
      -max_passes 200 -verbose
  }
}
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement -max_displacement $place_reach
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_timing.rpt

# The chains of rebuffer cells are removed outside an incremental session,
# so their merged nets can keep the guides of the old route
# (flow/guides.tcl). Any such net sends the die through global routing
# again.
guide_mend -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/reports/5_1_congestion_guides.rpt

estimate_parasitics -global_routing
puts "FLOW: global route, after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ---------------------------------------------------------------- antennas
# 30% of margin unless the level sets grt_antenna_margin: detailed routing
# lengthens some wires, and each net it leaves over the ratio costs a pass of
# the router over the whole die (flow/detail_route.tcl)
repair_antennas [lindex $kit_antenna_cell 0] -iterations 5 \
  -ratio_margin [expr {[info exists grt_antenna_margin] ? $grt_antenna_margin : 30}]
check_antennas -report_file $out/reports/5_1_antenna.rpt

# ---------------------------------------------------------------- fill
# Decoupling and fill cells go in ahead of detailed routing, which then
# keeps clear of them
filler_placement $kit_row_fill
check_placement -verbose
global_connect
guide_check

flow_save 5_1_grt
