# ============================================================================
# common.tcl : shared setup and procs for OpenROAD stages
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set level_name $::env(FLOW_LEVEL)
set out        $::env(FLOW_OUT)
# A test may hand in settings of its own
if {[info exists ::env(FLOW_SETUP)]} {
  source $::env(FLOW_SETUP)
} else {
  source $flow_dir/$level_name/setup.tcl
}
source $flow_dir/$level_name/route.tcl

# Four threads, so that runs repeat exactly
set_thread_count 4

# ---------------------------------------------------------------- views
proc flow_read_lefs {} {
  global kit_tech_lef kit_cell_lef kit_io_lef level_kind
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef [kit_sram_lefs] {
    read_lef $lef
  }
  if {$level_kind eq "top"} {
    read_lef $kit_io_lef
    read_lef $::env(FLOW_BONDPAD_LEF)
    read_lef $::env(FLOW_PARTITION_LEF)
  }
}

proc flow_liberty_files {corner} {
  global level_kind
  set files [kit_liberty $corner [expr {$level_kind eq "top"}]]
  if {$level_kind eq "top"} {
    lappend files [string map [list %CORNER% $corner] $::env(FLOW_PARTITION_LIB)]
  }
  return $files
}

proc flow_read_liberty {corner} {
  foreach lib [flow_liberty_files $corner] {
    read_liberty $lib
  }
}

# Repair sees several corners at once. Reports and views load one corner a
# session, because a generated clock's latency mixes corners otherwise.
proc flow_read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Hard blocks and the clock latency that their slow view gives the tree
# builder (max_clock_tree_path), as {instance latency ...}
proc flow_block_insertions {} {
  global level_kind partition
  if {$level_kind ne "top"} {
    return {}
  }
  set handle [open [string map {%CORNER% slow} $::env(FLOW_PARTITION_LIB)]]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text -> latency]} {
    error "FLOW: no max_clock_tree_path in the partition's slow view"
  }
  return [list [flow_inst $partition] $latency]
}

# ---------------------------------------------------------------- timing
# Wire parasitics fitted to extraction, for placement and global route, at
# each loaded corner's RC
proc flow_timing_setup {{corners slow}} {
  global kit_layer_rc kit_wire_rc kit_rc_scale
  foreach corner $corners {
    set scale $kit_rc_scale($corner)
    set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {layer resistance capacitance} $kit_layer_rc {
      set_layer_rc {*}$which -layer $layer -resistance [expr {$scale * $resistance}] \
        -capacitance [expr {$scale * $capacitance}]
    }
    lassign $kit_wire_rc resistance capacitance
    foreach kind {-signal -clock} {
      set_wire_rc {*}$which $kind -resistance [expr {$scale * $resistance}] \
        -capacitance [expr {$scale * $capacitance}]
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Stages from the clock tree on time propagated clocks, and the SDC then
# measures port budgets from the registers' mean clock arrival.
proc flow_tree_built {odb} {
  set name [file tail $odb]
  return [expr {$name eq "final.odb" || ([regexp {^(\d+)_} $name -> step] && $step >= 4)}]
}

# Parasitics of a stage: extracted for the routed database, estimated from
# placement before it
# The final database's extraction is nominal. With one corner loaded, its
# copy at that corner's RC is read (final_CORNER.spef, written by final.tcl).
proc flow_parasitics {odb {corner ""}} {
  global out
  if {[info exists ::flow_parasitics_of] && $::flow_parasitics_of eq $odb} {
    return $::flow_parasitics
  }
  if {[file tail $odb] eq "final.odb" && $corner ne ""} {
    read_spef $out/final_$corner.spef
    set ::flow_parasitics "extracted parasitics at the $corner corner's RC"
  } elseif {[file tail $odb] eq "final.odb"} {
    read_spef $out/final.spef
    set ::flow_parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set ::flow_parasitics "placement parasitics (estimate)"
  }
  set ::flow_parasitics_of $odb
  return $::flow_parasitics
}

proc flow_load {odb {sdc ""} {corners slow}} {
  if {[llength $corners] == 1} {
    flow_read_liberty $corners
  } else {
    flow_read_corners $corners
  }
  read_db $odb
  flow_timing_setup $corners
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set ::clock_tree_built [flow_tree_built $odb]
  if {$::clock_tree_built} {
    flow_parasitics $odb [expr {[llength $corners] == 1 ? $corners : ""}]
  }
  flow_read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# SDC warnings about objects that match nothing are counted, so that the
# stage can refuse a constraint that names a missing port or pin.
proc flow_read_sdc {sdc} {
  global out
  file mkdir $out/logs
  set log $out/logs/sdc_[file rootname [file tail $sdc]].log
  tee -quiet -file $log [list read_sdc $sdc]
  set unmatched 0
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {STA-\d+.*(not found|no valid objects|matches nothing)} $line]} {
      puts "FLOW: unmatched constraint: $line"
      incr unmatched
    }
  }
  close $handle
  set ::flow_unmatched_constraints $unmatched
}

# Repair stages free the scan enable from its case analysis: repair_design
# leaves a constant net unbuffered, and shift paths then get hold repair.
proc flow_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc flow_dont_use {} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc flow_save {name} {
  global out
  write_db $out/$name.odb
}

# The detailed router ends after its last iteration even with markers left,
# and in run r18 the top went on to its GDS with two nets shorted to the
# grid. A stage stops on any marker in its last report.
proc flow_check_route {report} {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "FLOW: $markers markers left by detailed routing ($report)"
  if {$markers > 0} {
    error "FLOW: detailed routing left $markers markers, see $report"
  }
}

# ---------------------------------------------------------------- objects
proc flow_block {} {
  return [ord::get_db_block]
}

# Flat names hold escaped dividers in the database, so look them up by STA
proc flow_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "FLOW: no single instance $name"
  }
  return [sta::sta_to_db_inst $cell]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
  return [expr {round($um * [[flow_block] getDbUnitsPerMicron])}]
}
