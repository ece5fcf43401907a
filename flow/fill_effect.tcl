# ============================================================================
# fill_effect.tcl : extraction and timing with the metal fill as wires
# ============================================================================

source [file dirname [info script]]/kit.tcl

set step $::env(FILL_STEP)
set odb  $::env(FILL_ODB)
set spef $::env(FILL_SPEF)

# ---------------------------------------------------------------- extraction
# The extractor skips fill and obstructions of the database but takes supply
# wires into every coupling, so the fill comes in as wires of a grounded net.
if {$step eq "extract"} {
  read_db $odb
  # Sign-off flattens a database with hierarchy before it extracts
  if {[[ord::get_db] hasHierarchy]} {
    error "fill_effect: $odb holds hierarchy"
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set rects $::env(FILL_RECTS)
  if {$rects ne ""} {
    set handle [open $rects]
    gets $handle header
    if {$header ne "units [$block getDbUnitsPerMicron]"} {
      error "fill_effect: $rects starts with '$header', the database has [$block getDbUnitsPerMicron] units a micron"
    }
    gets $handle outline
    set die [$block getDieArea]
    if {$outline ne "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"} {
      error "fill_effect: the fill's '$outline' is not the database's die area"
    }
    set net [odb::dbNet_create $block fill_effect_fill]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 5} {
        error "fill_effect: $rects: unparsed line '$line'"
      }
      lassign $line name left bottom right top
      if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} {
          error "fill_effect: no layer $name in the technology"
        }
      }
      odb::dbSBox_create $swire $layers($name) $left $bottom $right $top NONE
      incr count
    }
    close $handle
    puts "fill_effect: rectangles $count"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $spef
  puts "fill_effect: extracted"
  exit
}

if {$step ne "timing"} {
  error "fill_effect: unknown step $step"
}

# ---------------------------------------------------------------- design
set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set out    $::env(FILL_OUT)
sta::set_thread_count $::env(FILL_THREADS)

foreach lib [kit_liberty $corner 1] {
  read_liberty $lib
}
if {$::env(FILL_PARTITION_LIB) ne ""} {
  read_liberty [string map [list %CORNER% $corner] $::env(FILL_PARTITION_LIB)]
}
read_db $odb
read_spef $spef

# ---------------------------------------------------------------- constraints
# Port budgets count from the mean clock arrival, which the SDC reads from
# the annotated tree, and the SPEF is read again once the SDC has asked.
set ::clock_tree_built 1
cd $::env(FILL_ROOT)
source $::env(FILL_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ---------------------------------------------------------------- figures
set figures [open $out/figures.txt w]
puts $figures "session $mode $corner"
puts $figures "spef $spef"

tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "fill_effect: cannot read report_parasitic_annotation"
}
puts $figures "unannotated_drivers $unannotated"

foreach {side name} {max setup min hold} {
  puts $figures [format "%s_wns %.6f" $name [expr {1e9 * [sta::worst_slack_cmd $side]}]]
  puts $figures [format "%s_tns %.6f" $name [expr {1e9 * [sta::total_negative_slack_cmd $side]}]]
}

# Clock-pin slew over the registers that a clock reaches, macros aside
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [$master isPad] || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  incr pins
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [expr {1e12 * [$vertex slew $edge max]}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $figures [format "clock_slew_ps %.3f %d %s" $worst $pins $worst_pin]

# ---------------------------------------------------------------- endpoints
# Slack of every endpoint, so that the driver can name the paths that lose most
set ends [open $out/endpoints.txt w]
foreach {side name} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    puts $ends [format "%s %.6f %s %s" $name [expr {1e9 * [$end slack]}] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
  }
}
close $ends

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > $out/hold.rpt
puts $figures "end"
close $figures
puts "fill_effect: timed $mode $corner"
