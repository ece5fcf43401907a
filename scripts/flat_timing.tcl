# ============================================================================
# flat_timing.tcl : one mode and corner of the flat chip
# ============================================================================

source flow/kit.tcl

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set instance $::env(FLAT_INSTANCE)
set out      $::env(FLAT_OUT)
sta::set_thread_count $::env(FLAT_THREADS)

# ---------------------------------------------------------------- design
# The partition comes in as its own netlist, so no timing view of it is read
foreach lib [kit_liberty $corner 1] {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design rfbe_chip

set figures [open $out/figures.txt w]
puts $figures "session $mode $corner"
puts $figures "partition_cells [llength [get_cells -quiet $instance/*]]"

# ---------------------------------------------------------------- derates and parasitics
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(FLAT_CHIP_SPEF)
read_spef -path $instance $::env(FLAT_PARTITION_SPEF)

# ---------------------------------------------------------------- constraints
# An SDC that budgets ports from the clock tree must see the tree as built,
# as the flow's stages after it do.
set ::clock_tree_built 1
sta::redirect_file_begin $out/sdc.log
read_sdc $::env(FLAT_SDC)
sta::redirect_file_end
set handle [open $out/sdc.log]
set unmatched [regexp -all -line {(not found|no valid objects|matches nothing)} [read $handle]]
close $handle
puts $figures "unmatched_constraints $unmatched"
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- annotation
# A driver without parasitics counts only when its net has a load, so dummy
# clock loads are left out. So are nets of a port, its pad cell and its bond
# pad, which meet on the bond pad with no wire.
sta::redirect_file_begin $out/annotation.log
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set handle [open $out/annotation.log]
set listed [open $out/unannotated.txt w]
set section ""
set unannotated 0
set partial "unread"
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially)} $line -> count section]} {
    if {$section eq "partially"} {
      set partial $count
    }
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net in {"" NULL}} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [llength [get_ports -quiet -of_objects $net]]
  set pad_ring [expr {$ports > 0}]
  foreach pin $pins {
    if {![regexp {^(sg13g2_IOPad|bondpad_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set pad_ring 0
    }
  }
  if {[llength $pins] + $ports > 1 && !$pad_ring} {
    puts $listed $name
    incr unannotated
  }
}
close $handle
close $listed
puts $figures "unannotated_loaded_drivers $unannotated"
puts $figures "partially_annotated_drivers $partial"

# ---------------------------------------------------------------- slack
proc figure {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [string trim [sta::redirect_string_end]]
}
puts $figures "wns [figure {report_worst_slack -max -digits 3}]"
puts $figures "tns [figure {report_tns -max -digits 3}]"
puts $figures "hold_wns [figure {report_worst_slack -min -digits 3}]"
puts $figures "hold_tns [figure {report_tns -min -digits 3}]"

sta::redirect_file_begin $out/paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
sta::redirect_file_end
puts $figures "end"
close $figures
