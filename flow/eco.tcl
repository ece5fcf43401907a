# ============================================================================
# eco.tcl : setup and hold repair on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/guides.tcl

set from $::env(FLOW_ECO_FROM)
set to   $::env(FLOW_ECO_TO)
set mode $::env(FLOW_ECO_MODE)

set_thread_count $route_threads
flow_read_corners {slow fast}
read_db $out/$from.odb
flow_timing_setup {slow fast}
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
flow_dont_use
flow_free_scan_enable

# ---------------------------------------------------------------- repair scope
# With both corners loaded a forwarded clock's latency mixes them, so these
# outputs, balanced with the clock tree, stay out of this session's repair.
if {[llength $repair_skip_outputs]} {
  set_false_path -to [get_ports $repair_skip_outputs]
}

# ---------------------------------------------------------------- parasitics
# Extraction of the routed wires, from a session of its own, read once a
# corner at that corner's RC as final.tcl and sign-off read it: capacitance
# unit scaled, resistance unchanged. At nominal RC a long path of the
# partition read 0.45 ns more setup slack than the final report, and hold
# at the fast corner would be judged on 12% more wire capacitance.
set handle [open $out/reports/$from.spef]
set text [read $handle]
close $handle
foreach corner {slow fast} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $kit_rc_scale($corner) PF"]
  if {$scaled eq $text} {
    error "FLOW: $from.spef has no '*C_UNIT 1 PF' line"
  }
  set handle [open $out/reports/${from}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $out/reports/${from}_$corner.spef
}
puts "FLOW: routed database, before the ECO in mode $mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ---------------------------------------------------------------- repair
# Only new and resized cells move: every other placed cell is locked around
# the legalization.
set eco_hold_margin 0.03
set eco_setup_margin 0.1
set eco_macro_delay_cell sg13g2_dlygate4sd2_1
set prefix [expr {$mode eq "func" ? "eco_delay" : "eco_${mode}_delay"}]
if {[info exists ::env(FLOW_ECO_PREFIX)]} {
  set prefix $::env(FLOW_ECO_PREFIX)
}
set before {}
set masters {}
foreach inst [[flow_block] getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- slew and capacitance
# In the partition, slew and capacitance are repaired on the extracted wires
# first. Its global route left a fanout buffer of drive 1 on the BIST
# address net that both link SRAMs share, whose pins then read 1.07 ns of
# slew at the slow corner against their 0.595 ns. The top is left out,
# since its output pads carry the board's load over their Liberty limit.
if {$level_kind eq "partition"} {
  repair_design -slew_margin 20 -cap_margin 20
}

# A macro input short of hold gets a delay cell in front of its pin, sized
# from the extracted timing. The resizer would buffer the driver's other
# loads instead, which clears the driver net's extracted parasitics: in r10
# its estimate showed the SRAM data pin met while extraction again read
# -0.143 ns, since the macro's hold time follows the pin's slew.
set delayed {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin] {
  set pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" ||
      [[[$iterm getInst] getMaster] getName] ni $kit_sram_list || [get_full_name $pin] in $delayed} {
    continue
  }
  lappend delayed [get_full_name $pin]
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set y [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ?
               [$outline yMin] - [flow_dbu 4] : [$outline yMax] + [flow_dbu 1]}]
  insert_buffer -buffer_cell $eco_macro_delay_cell -load_pins $pin -location [list [flow_um [$box xMin]] [flow_um $y]] \
    -buffer_name ${prefix}_[llength $delayed] -net_name ${prefix}_net_[llength $delayed]
  puts [format "FLOW: %s at %.3f ns gets a delay cell" [get_full_name $pin] [get_property $path slack]]
}

puts "FLOW: [llength $delayed] macro inputs delayed"
report_worst_slack -max -digits 3

# ---------------------------------------------------------------- clock slew
# A pass can be given a limit on clock-pin slew at the slow corner
# (FLOW_ECO_CLOCK_SLEW, ns). The driver of each tree net over it takes the
# next larger buffer. In run r18 a buf_8 drove 290 um of wire to a far
# buffer, and a video FIFO register's clock pin read 160 ps at the typical
# corner, against 150.
if {[info exists ::env(FLOW_ECO_CLOCK_SLEW)]} {
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
              sg13g2_buf_8 sg13g2_buf_16}
  set larger [dict create {*}$larger]
  set upsized 0
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^clk} [$inst getName]] || ![dict exists $larger $master]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::env(FLOW_ECO_CLOCK_SLEW)} {
      set name [string map {\\ {}} [$inst getName]]
      replace_cell $name [dict get $larger $master]
      incr upsized
      puts [format "FLOW: %s (%s) drives %.3f ns of clock slew, now %s" $name $master $worst \
              [dict get $larger $master]]
    }
  }
  puts "FLOW: $upsized clock drivers upsized"
}

# A net that the repair changes (a resized or swapped cell's nets, a new
# buffer's) loses its extracted parasitics, and with no estimate set the
# resizer times it without wire (EST-0027): the top's ECO read +0.109 ns
# after repair where the extraction of its result read -0.119 ns on the same
# Hextile path (run r17, second top layout). Where the level sets
# eco_estimate_changed, every net gets placement parasitics here, and the
# extraction is read again over them, so that only nets that are new or
# changed from here on are timed on an estimate. (Estimated before the delay
# cells above, with the extraction read after, their insertion stopped on
# EST-0104, inconsistent parasitics state.)
if {[info exists eco_estimate_changed] && $eco_estimate_changed} {
  estimate_parasitics -placement
  read_spef -corner slow $out/reports/${from}_slow.spef
  read_spef -corner fast $out/reports/${from}_fast.spef
  puts "FLOW: placement estimates under the extraction"
  report_worst_slack -max -digits 3
}

# ---------------------------------------------------------------- setup
# Routing can leave paths short of the setup that repair at global route
# gave them (-0.029 ns in the partition of r17, a drive-1 gate on 0.09 pF).
# They are repaired on the extracted wires with a margin for the chip's
# metal fill, which took up to 0.10 ns in release 1.1.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -max_buffer_percent 1
  report_worst_slack -max -digits 3
}

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 -verbose

set added {}
foreach inst [[flow_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [[flow_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# The router keeps a net's old wires, so every net at a new or resized cell
# is cleared
set cleared 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "FLOW: [llength $added] cells added or resized by the ECO, $cleared nets cleared for routing"
global_route -end_incremental

# ---------------------------------------------------------------- route
# Nets with a pin outside their guides (flow/guides.tcl) are reported here
# and in reports/<stage>_guides.rpt; they neither stop the stage nor are
# routed globally again. In the last func pass of the top in run r19, the
# guides of 24 clock nets end one global-routing cell short of an upsized
# clock driver's input pin, and a second global route from the start left
# 23 of them so. The router joined them with no marker.
proc eco_guide_report {where} {
  global out to
  set names [guide_gap_names [guide_gaps]]
  puts "FLOW: $where: [llength $names] signal nets with a pin outside their guides"
  set handle [open $out/reports/${to}_guides.rpt a]
  puts $handle "$where: [llength $names] signal nets with a pin outside their guides"
  foreach name $names {
    puts "FLOW:   $name"
    puts $handle "  $name"
  }
  close $handle
}
file delete $out/reports/${to}_guides.rpt
if {[llength $added]} {
  eco_guide_report "before detailed routing"
  detailed_route -output_drc $out/reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1
}

# ---------------------------------------------------------------- antennas
# The new nets are routed without antenna repair, and in r10 one delay
# cell's input net broke the Metal2 rule (ratio 311.52). Repair and route
# again while any net is over, three rounds at most; the count left is
# printed, and the final stage and sign-off check the antennas again.
set rounds 0
while {[set violations [check_antennas -report_file $out/reports/${to}_antenna.rpt]] > 0 && $rounds < 3} {
  incr rounds
  repair_antennas [lindex $kit_antenna_cell 0] -iterations 5 -ratio_margin 30
  global_connect
  eco_guide_report "before detailed routing of antenna round $rounds"
  detailed_route -output_drc $out/reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "FLOW: antenna rounds after the ECO: $rounds, nets over: $violations"
if {[llength $added] || $rounds} {
  flow_check_route $out/reports/${to}_drc.rpt
}
filler_placement $kit_row_fill
global_connect
check_placement -verbose

flow_save $to
