# ============================================================================
# timing.tcl : slack and worst paths of one stage in one mode
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(FLOW_STAGE)
set mode  $::env(FLOW_MODE)
flow_load $out/$stage.odb $::env(FLOW_SDC)
set_routing_layers -signal $route_layers
estimate_parasitics -placement

file mkdir $out/reports
set report $out/reports/${stage}_$mode.timing.txt
set handle [open $report w]
puts $handle "# Written by flow/timing.tcl: $level, $stage, mode $mode, slow corner, placement parasitics (estimate)"
puts $handle "sdc $::env(FLOW_SDC)"
foreach {key command} {
  wns      {report_worst_slack -max -digits 3}
  tns      {report_tns -max -digits 3}
  hold_wns {report_worst_slack -min -digits 3}
} {
  tee -quiet -variable text $command
  puts $handle "$key [lindex [regexp -inline {[-0-9.]+\s*$} [string trim $text]] 0]"
}
puts $handle [format "unmatched_constraints %d" $::flow_unmatched_constraints]
close $handle

tee -quiet -append -file $report {check_setup -verbose -unconstrained_endpoints}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
puts "FLOW: $level $stage $mode [exec grep -E {^(wns|tns) } $report | tr \\n { }]"
