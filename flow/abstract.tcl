# ============================================================================
# abstract.tcl : partition LEF and one timing view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_STAGE)
set ::partition_views 1
# The final database is timed with its extraction at this corner's RC, an
# earlier one with wires estimated at this corner's RC
flow_load $out/$stage.odb $::env(FLOW_SDC) $corner
set_routing_layers -signal $route_layers
puts "FLOW: view of the $corner corner from [flow_parasitics $out/$stage.odb $corner]"

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# The view escapes bus bits (scan_out\[0\]); unescaped they match the LEF
# pins as the top's reader sees them
set handle [open $out/${level}_$corner.lib]
set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $handle]]
close $handle
set handle [open $out/${level}_$corner.lib w]
puts -nonewline $handle $text
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
