# ============================================================================
# handoff_timing.tcl : slack and worst paths of one mode and corner
# ============================================================================

source [file dirname [file normalize [info script]]]/handoff_load.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set count  $::env(HANDOFF_PATHS)
handoff_load $corner $::env(HANDOFF_SDC)

# ---------------------------------------------------------------- constraints
# The project's SDC sources the sign-off command's port budgets, which only
# its install can read, so the constraints as resolved here are written out.
# The budgets refer to the register nearest the mean clock arrival at this
# corner, so each corner gets its own file.
set sdc_out $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp -digits 4 $sdc_out
set handle [open $sdc_out]
set text [read $handle]
close $handle
set handle [open $sdc_out w]
puts $handle "# Written by flow/handoff_timing.tcl: $level, mode $mode, $corner corner, from $::env(HANDOFF_SDC)"
puts -nonewline $handle $text
close $handle

# In ns, or none when no path is constrained
proc worst {delay} {
  set slack [sta::worst_slack_cmd $delay]
  if {abs($slack) > 1e20} {
    return none
  }
  return [format %.4f [sta::time_sta_ui $slack]]
}

proc total {delay} {
  return [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}

# The worst paths over every path group, one for each endpoint
proc worst_paths {delay count} {
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 4}
  sta::parse_report_path_options report_checks options full 0
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  sta::report_path_ends $ends
  set ::path_count [llength $ends]
}

# ---------------------------------------------------------------- figures
set report $::env(HANDOFF_REPORT)
set handle [open $report w]
puts $handle "# Written by flow/handoff_timing.tcl: $level, mode $mode, $corner corner, propagated clocks"
puts $handle "odb $::env(HANDOFF_ODB)"
puts $handle "spef $::env(HANDOFF_SPEF)"
puts $handle "sdc $::env(HANDOFF_SDC)"
puts $handle "setup_wns [worst max]"
puts $handle "setup_tns [total max]"
puts $handle "setup_failing [sta::endpoint_violation_count max]"
puts $handle "hold_wns [worst min]"
puts $handle "hold_tns [total min]"
puts $handle "hold_failing [sta::endpoint_violation_count min]"
puts $handle "unmatched_constraints $::flow_unmatched_constraints"
close $handle

# ---------------------------------------------------------------- paths
foreach {delay name} {max setup min hold} {
  set handle [open $report a]
  puts $handle "== $name paths"
  close $handle
  tee -quiet -append -file $report [list worst_paths $delay $count]
  set handle [open $report a]
  puts $handle "== end of $name paths: $::path_count"
  close $handle
}
