# ============================================================================
# fill_signoff.tcl : sign-off slack of listed endpoints
# ============================================================================

set script $::env(FILL_SIGNOFF_STA)
set mode   $::env(FILL_SIGNOFF_MODE)
set check  $::env(FILL_SIGNOFF_CHECK)
array set sides {setup max hold min}
array set roles {setup slow hold fast}
if {![info exists sides($check)]} {
  error "fill_signoff: check '$check' is neither setup nor hold"
}

# ---------------------------------------------------------------- session settings
# The database, Liberty, parasitics and constraints are those named at the
# head of the sign-off run's own session script.
namespace eval ::so {}
set handle [open $script]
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
    error "fill_signoff: no ::so::$name in $script"
  }
}
set settings [dict create {*}$::so::vars]
foreach {name wanted} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $roles($check)] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    error "fill_signoff: $script is not the $wanted session ($name)"
  }
}
if {$::so::spef eq ""} {
  error "fill_signoff: the session read no parasitics"
}

# ---------------------------------------------------------------- design
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
set divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
sta::set_path_divider $divider
read_spef $::so::spef
sta::set_path_divider /

# ---------------------------------------------------------------- constraints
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

# The sign-off session reads its parasitics again after the SDC, because
# nets whose arrival the SDC asked for keep their first reduced model.
sta::set_path_divider $divider
read_spef $::so::spef
sta::set_path_divider /

# ---------------------------------------------------------------- endpoints
# An endpoint in more than one path group keeps its worst slack.
set handle [open $::env(FILL_SIGNOFF_ENDPOINTS)]
set ends [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $ends]} {
  error "fill_signoff: no endpoint listed"
}
set out [open $::env(FILL_SIGNOFF_OUT) w]
puts $out "session $mode $check"
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} { set pin [get_ports -quiet $end] }
  if {$pin eq ""} {
    error "fill_signoff: endpoint $end not found"
  }
  set paths [find_timing_paths -to $pin -path_delay $sides($check)]
  if {![llength $paths]} {
    error "fill_signoff: no timed path to $end"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts $out "$end $worst"
}
puts $out "end [llength $ends]"
close $out
