# ============================================================================
# abstract.tcl : partition LEF and one timing view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNER)
flow_read_liberty $corner
read_db $out/3_place.odb
flow_read_sdc $::env(FLOW_SDC)
flow_timing_setup
set_routing_layers -signal $route_layers
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# The view escapes bus bits (scan_out\[0\]); unescaped they match the LEF
# pins as the top's reader sees them. Before the partition has a clock tree
# its clock pin drives every register through one unbuffered net, and the
# view would put several nanoseconds of clock tree delay on every port. Those
# arcs are left out, so that the top times the partition with an ideal clock
# as it times its own registers.
set handle [open $out/${level}_$corner.lib]
set lines [split [string map [list "\\\[" "\[" "\\\]" "\]"] [read $handle]] "\n"]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {_clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $out/${level}_$corner.lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
