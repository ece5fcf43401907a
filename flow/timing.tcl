# ============================================================================
# timing.tcl : slack and worst paths of one stage, mode and corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage  $::env(FLOW_STAGE)
set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
flow_load $out/$stage.odb $::env(FLOW_SDC) $corner
set_routing_layers -signal $route_layers
set parasitics [flow_parasitics $out/$stage.odb]

proc figure {command} {
  tee -quiet -variable text $command
  return [lindex [regexp -inline {[-0-9.]+\s*$} [string trim $text]] 0]
}

file mkdir $out/reports
set report $out/reports/${stage}_${mode}_${corner}.timing.txt
set handle [open $report w]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts $handle "# Written by flow/timing.tcl: $level, $stage, mode $mode, $corner corner, $clocks, $parasitics"
puts $handle "sdc $::env(FLOW_SDC)"
puts $handle "wns [figure {report_worst_slack -max -digits 3}]"
puts $handle "tns [figure {report_tns -max -digits 3}]"
puts $handle "hold_wns [figure {report_worst_slack -min -digits 3}]"
puts $handle "hold_tns [figure {report_tns -min -digits 3}]"
puts $handle [format "unmatched_constraints %d" $::flow_unmatched_constraints]

# ---------------------------------------------------------------- path groups
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set line [list group [string map {" " _} $group]]
  foreach delay {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    lappend line [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $ends]} {
      lappend line [format %.3f [get_property [lindex $ends 0] slack]]
    } else {
      lappend line -
    }
  }
  puts $handle [join $line " "]
}

# ---------------------------------------------------------------- clocks
# Latency over the registers of each clock, and the clock nets above the
# kit's fanout limit
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    tee -quiet -variable text [list report_clock_latency -clocks $clock -digits 3]
    if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
      puts $handle [format "latency %s %s %s" [get_name $clock] $early $late]
    }
  }
}
set over 0
foreach net [sta::find_all_clk_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr over
  }
}
puts $handle "clock_nets_over_fanout $over"
close $handle

tee -quiet -append -file $report {check_setup -verbose -unconstrained_endpoints}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
puts "FLOW: $level $stage $mode $corner [exec grep -E {^(wns|tns|hold_wns) } $report | tr \\n { }]"
