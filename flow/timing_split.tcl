# ============================================================================
# timing_split.tcl : slack of listed endpoints in one timing setting
# ============================================================================

set check $::env(SPLIT_CHECK)
array set sides {setup max hold min}
if {![info exists sides($check)]} {
  error "timing_split: check '$check' is neither setup nor hold"
}
set side $sides($check)
sta::set_thread_count $::env(SPLIT_THREADS)

# ---------------------------------------------------------------- design
# A database session reads the layout as sign-off does. A netlist session
# links the final netlists, with the partition flat when its netlist is given.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach lib $::env(SPLIT_LIBS) {
  read_liberty $lib
}
if {$::env(SPLIT_ODB) ne ""} {
  read_db $::env(SPLIT_ODB)
} else {
  foreach netlist $::env(SPLIT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(SPLIT_TOP)
}

# A second read_spef -path adds to the partition's parasitics instead of
# replacing them (slews of 2 ns on its nets), so the partition's SPEF is read
# once, ahead of the constraints.
proc read_parasitics {{partition 0}} {
  set spef $::env(SPLIT_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  if {$partition && $::env(SPLIT_PARTITION_SPEF) ne ""} {
    read_spef -path $::env(SPLIT_PARTITION_PATH) $::env(SPLIT_PARTITION_SPEF)
  }
  sta::set_path_divider /
}
read_parasitics 1

# ---------------------------------------------------------------- constraints
source $::env(SPLIT_HELPER)
set ::clock_tree_built 1
foreach {name value} $::env(SPLIT_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(SPLIT_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Nets whose arrival the SDC asked for keep their first reduced model, so the
# parasitics are read again, as in the sign-off session.
read_parasitics

# ---------------------------------------------------------------- figures
set out [open $::env(SPLIT_OUT) w]
puts $out "session $::env(SPLIT_SETTING) $check"

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "timing_split: cannot read report_parasitic_annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "timing_split: cannot read report_parasitic_annotation"
}
puts $out "unannotated $unannotated"
puts $out "partial $partial"
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
if {$worst eq ""} {
  error "timing_split: no $check path"
}
puts $out [format "worst %.6f %s" [expr {1e9 * [$worst slack]}] [get_full_name [$worst pin]]]

# ---------------------------------------------------------------- endpoints
# An endpoint in more than one path group keeps its worst slack.
set handle [open $::env(SPLIT_ENDPOINTS)]
set ends [split [string trim [read $handle]] "\n"]
close $handle
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports -quiet $end]
  }
  if {$pin eq ""} {
    error "timing_split: endpoint $end not found"
  }
  set paths [find_timing_paths -to $pin -path_delay $side]
  if {![llength $paths]} {
    error "timing_split: no timed path to $end"
  }
  set worst ""
  foreach path $paths {
    set slack [expr {1e9 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [format "slack %.6f %s" $worst $end]
}
puts $out "end [llength $ends]"
close $out
