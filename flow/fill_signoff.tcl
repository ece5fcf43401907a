# ============================================================================
# fill_signoff.tcl : sign-off setup slack of listed endpoints
# ============================================================================
# Reads the database, Liberty, parasitics and constraints that one timing
# session of a sign-off run used, from the settings at the head of that
# session's script (FILL_SIGNOFF_STA), and writes the worst setup slack to
# each endpoint of FILL_SIGNOFF_ENDPOINTS into FILL_SIGNOFF_OUT. An endpoint
# that is not found, or has no timed path, stops the session.
namespace eval ::so {}
set handle [open $::env(FILL_SIGNOFF_STA)]
set found {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) } $line -> name]} {
    eval $line
    lappend found $name
  }
}
close $handle
foreach name {odb libs spef sdc vars root helper} {
  if {$name ni $found} {
    error "fill_signoff: no ::so::$name in $::env(FILL_SIGNOFF_STA)"
  }
}

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef eq ""} {
  error "fill_signoff: the session read no parasitics"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
set here [pwd]
cd $::so::root
foreach file $::so::sdc { source $file }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set handle [open $::env(FILL_SIGNOFF_ENDPOINTS)]
set ends [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $ends]} {
  error "fill_signoff: no endpoint listed"
}
set out [open $::env(FILL_SIGNOFF_OUT) w]
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} { set pin [get_ports -quiet $end] }
  if {$pin eq ""} {
    error "fill_signoff: endpoint $end not found"
  }
  set path [find_timing_paths -to $pin -path_delay max]
  if {$path eq ""} {
    error "fill_signoff: no timed path to $end"
  }
  puts $out "$end [get_property $path slack]"
}
puts $out "end [llength $ends]"
close $out
