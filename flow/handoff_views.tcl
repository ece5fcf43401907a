# ============================================================================
# handoff_views.tcl : timing view of one corner and the abstract
# ============================================================================

source [file dirname [file normalize [info script]]]/handoff_load.tcl

set corner $::env(HANDOFF_CORNER)
set lib    $::env(HANDOFF_LIB)

# ---------------------------------------------------------------- clock drivers
# A view is written with its clock ports undriven, because write_timing_model
# counts the driver into every arc. The chip's board file drives every input,
# so its clock ports are taken out of set_driving_cell here.
set undriven {}
rename ::sta::set_driving_cell ::sta::handoff_driving_cell
rename ::set_driving_cell {}
proc ::sta::set_driving_cell {args} {
  global undriven
  set data {}
  foreach port [all_inputs -no_clocks] {
    lappend data [get_full_name $port]
  }
  set kept {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] in $data} {
      lappend kept $port
    } else {
      lappend undriven [get_full_name $port]
    }
  }
  if {[llength $kept]} {
    ::sta::handoff_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
proc ::set_driving_cell {args} {
  ::sta::set_driving_cell {*}$args
}

handoff_load $corner $::env(HANDOFF_SDC)
puts "HANDOFF: clock ports left undriven: [lsort -unique $undriven]"

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $lib

# Bus bits unescaped (scan_out\[0\] as scan_out[0]), as in the flow's
# partition views, so that they match the LEF pins
set handle [open $lib]
set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $handle]]
close $handle
set handle [open $lib w]
puts -nonewline $handle $text
close $handle

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
