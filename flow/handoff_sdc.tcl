# ============================================================================
# handoff_sdc.tcl : one packaged SDC read in a plain OpenSTA session
# ============================================================================

source [file dirname [file normalize [info script]]]/kit.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# Each step prints its name first, and an error ends the session with a
# line of its own, so that the log can be read step by step
proc step {name script} {
  puts "HANDOFF-SDC $name"
  if {[catch {uplevel #0 $script} message]} {
    puts "HANDOFF-SDC error [string map {"\n" " "} $message]"
    exit 1
  }
}

# ---------------------------------------------------------------- design
step liberty {
  foreach lib [kit_liberty $corner [expr {$level eq "rfbe_chip"}]] {
    read_liberty $lib
  }
  if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
    read_liberty $::env(HANDOFF_PARTITION_LIB)
  }
}
step verilog {
  read_verilog $::env(HANDOFF_VERILOG)
}
step link {
  link_design $level
}

# ---------------------------------------------------------------- constraints
step sdc {
  read_sdc $::env(HANDOFF_SDC)
}

proc worst {delay} {
  set slack [sta::worst_slack_cmd $delay]
  if {abs($slack) > 1e20} {
    return none
  }
  return [format %.4f [sta::time_sta_ui $slack]]
}

# Ideal wires, so the slacks only show that paths are constrained
step result {
  puts "clocks [llength [all_clocks]]"
  puts "setup_wns [worst max]"
  puts "hold_wns [worst min]"
}
puts "HANDOFF-SDC end"
