# ============================================================================
# handoff_scan.tcl : connectivity of a level for the scan trace
# ============================================================================

source [file dirname [file normalize [info script]]]/common.tcl

# A test reads a small netlist on the kit's cells instead of a database
if {[info exists ::env(HANDOFF_VERILOG)]} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_verilog $::env(HANDOFF_VERILOG)
  link_design $level
} else {
  read_db $::env(HANDOFF_ODB)
}
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------- dump
# Tab-separated, one line a port or instance pin on a signal net
set handle [open $::env(HANDOFF_DUMP) w]
fconfigure $handle -buffersize 1000000
puts $handle "# Written by flow/handoff_scan.tcl from [expr {[info exists ::env(HANDOFF_VERILOG)] ? $::env(HANDOFF_VERILOG) : $::env(HANDOFF_ODB)}]"
puts $handle "level\t$level"
foreach kind {in out} pins [list $scan_in_pins $scan_out_pins] {
  set index 0
  foreach pin $pins {
    puts $handle "scan_$kind\t$index\t$pin"
    incr index
  }
}
if {$level_kind eq "top"} {
  puts $handle "partition\t$partition"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $handle "port\t[plain [$bterm getName]]\t[$bterm getIoType]\t[plain [$net getName]]"
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "pin\t$name\t$master\t[plain [[$iterm getMTerm] getName]]\t[$iterm getIoType]\t[plain [$net getName]]"
  }
}
puts $handle "end"
close $handle
