# ============================================================================
# report_floorplan.tcl : placed-database facts for check_floorplan.py
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(FLOW_STAGE)
read_db $out/$stage.odb
set block [flow_block]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [flow_um [$box xMin]] [flow_um [$box yMin]] \
    [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------- instances
# Clock buffers, delay buffers and clock gates drive the nets that the tree
# builder marks as clock nets
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set clock_area 0.0
set clock_count 0
set cell_area 0.0
set cell_count 0
set macro_items {}
set pad_items {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_items [format {{"name": %s, "master": %s, "box": %s, "orientation": %s, "status": %s}} \
      [json_string [plain [$inst getName]]] [json_string [$master getName]] [json_box $box] \
      [json_string [$inst getOrient]] [json_string [$inst getPlacementStatus]]]
  } elseif {[$master isPad] || [$master isCover]} {
    lappend pad_items [format {{"name": %s, "master": %s, "type": %s, "box": %s}} \
      [json_string [plain [$inst getName]]] [json_string [$master getName]] [json_string $type] [json_box $box]]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    incr cell_count
    lappend cells $inst
    if {[clock_driver $inst]} {
      set clock_area [expr {$clock_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
      incr clock_count
    }
  }
}

# Standard cells inside a macro's keep-out, and the closest of them
set halo_cells {}
set halo_gaps {}
foreach {name master x y orientation} $macros {
  set box [[flow_inst $name] getBBox]
  set reach [expr {[flow_dbu $macro_halo] - 10}]
  set count 0
  set closest $macro_halo
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
        [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
      incr count
      set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
      set closest [expr {min($closest, [flow_um [expr {max($dx, $dy)}]])}]
    }
  }
  lappend halo_cells "[json_string $name]: $count"
  lappend halo_gaps "[json_string $name]: $closest"
}

# ---------------------------------------------------------------- ports
set pin_items {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_items [format {{"name": %s, "layer": %s, "box": %s, "use": %s}} \
        [json_string [plain [$bterm getName]]] [json_string [[$shape getTechLayer] getName]] \
        [json_box $shape] [json_string [$bterm getSigType]]]
    }
  }
}

# ---------------------------------------------------------------- supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from its input through scan data pins, lockup
# latches and the partition's scan ports, independently of the stitcher.
# Buffers from repair and delay cells from hold repair are followed, since
# they only split or delay a net.
proc scan_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_fanout $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc scan_next {loads} {
  set next {}
  foreach iterm $loads {
    if {[string match *dbBTerm* $iterm]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
        ([string match scan_in* $pin] && [[$inst getMaster] isBlock])} {
      lappend next $iterm
    }
  }
  return $next
}

set chain_items {}
set chained 0
if {[file exists $out/scan_chains.txt]} {
  set block_lengths {}
  if {$level_kind eq "top"} {
    source $flow_dir/scan.tcl
    set block_lengths [scan_read_lengths $::env(FLOW_PARTITION_SCAN)]
  }
  for {set k 0} {$k < $scan_chains} {incr k} {
    set in_name [lindex $scan_in_pins $k]
    set out_name [lindex $scan_out_pins $k]
    if {[string first / $in_name] < 0} {
      set net [[sta::sta_to_db_port [get_ports $in_name]] getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $in_name]] getNet]
    }
    set length 0
    set lockups 0
    set last ""
    set error ""
    set steps 0
    while {1} {
      if {[incr steps] > 100000} {
        set error "loop"
        break
      }
      set loads [scan_fanout $net]
      set ends {}
      foreach load $loads {
        if {[string match *dbBTerm* $load]} {
          set name [plain [$load getName]]
        } else {
          set name "[plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
        }
        if {$name eq $out_name} {
          lappend ends $load
        }
      }
      set next [scan_next $loads]
      if {[llength $next] == 0 && [llength $ends]} {
        break
      }
      if {[llength $next] != 1} {
        set error "[llength $next] scan loads on [plain [$net getName]]"
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [plain [[$iterm getMTerm] getName]]
        regexp {\[(\d+)\]} $pin -> index
        incr length [lindex $block_lengths $index]
        set net [[scan_iterm $inst "scan_out\[$index\]"] getNet]
        set last "[plain [$inst getName]]/scan_out\[$index\]"
      } elseif {[string match scan_lockup_* [$inst getName]]} {
        incr lockups
        set net [[$inst findITerm Q] getNet]
      } else {
        incr length
        incr chained
        set last [plain [$inst getName]]
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        set error "open output after $last"
        break
      }
    }
    lappend chain_items [format {{"index": %d, "input": %s, "output": %s, "length": %d, "lockups": %d, "last": %s, "error": %s}} \
      $k [json_string $in_name] [json_string $out_name] $length $lockups [json_string $last] [json_string $error]]
  }
}
set scan_cells [llength [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*}]]

# ---------------------------------------------------------------- write
file mkdir $out/reports
set handle [open $out/reports/${stage}_floorplan.json w]
puts $handle "\{"
puts $handle "  \"generator\": \"flow/report_floorplan.tcl\","
puts $handle "  \"level\": [json_string $level],"
puts $handle "  \"stage\": [json_string $stage],"
puts $handle "  \"die\": [json_box [$block getDieArea]],"
puts $handle "  \"core\": [json_box [$block getCoreArea]],"
puts $handle [format {  "cell_area_um2": %.1f,} $cell_area]
puts $handle "  \"cell_count\": $cell_count,"
puts $handle [format {  "clock_cell_area_um2": %.1f,} $clock_area]
puts $handle "  \"clock_cell_count\": $clock_count,"
puts $handle "  \"open_supply_pins\": $open_supply,"
puts $handle "  \"scan_cells\": $scan_cells,"
puts $handle "  \"scan_cells_chained\": $chained,"
puts $handle "  \"route_layers\": [json_string $route_layers],"

# Routed length of signal and clock wires by layer, from the wire encoding
set wire_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      dict incr wire_layers [[$decoder getLayer] getName]
    }
  }
}
set wire_items {}
dict for {layer count} $wire_layers {
  lappend wire_items "[json_string $layer]: $count"
}
puts $handle "  \"wire_paths_by_layer\": \{[join $wire_items {, }]\},"
puts $handle "  \"macros\": \[\n    [join $macro_items ",\n    "]\n  \],"
puts $handle "  \"halo_cells\": \{[join $halo_cells {, }]\},"
puts $handle "  \"halo_closest_um\": \{[join $halo_gaps {, }]\},"
set blockage_items {}
foreach blockage [$block getBlockages] {
  lappend blockage_items [json_box [$blockage getBBox]]
}
puts $handle "  \"blockages\": \[[join $blockage_items {, }]\],"
puts $handle "  \"pads\": \[\n    [join $pad_items ",\n    "]\n  \],"
puts $handle "  \"pins\": \[\n    [join $pin_items ",\n    "]\n  \],"
puts $handle "  \"chains\": \[\n    [join $chain_items ",\n    "]\n  \]"
puts $handle "\}"
close $handle

# Outlines for the picture: kind, group, box
set handle [open $out/reports/${stage}_outlines.tsv w]
puts $handle "# Written by flow/report_floorplan.tcl"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master isCover]} {
    set kind pad
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[clock_driver $inst]} {
    set kind clock
  } else {
    set kind cell
  }
  set parts [split $name /]
  set group [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : [llength $parts] - 2}]] /]
  if {[string match scan_lockup* $name]} {
    set group scan
  }
  set box [$inst getBBox]
  puts $handle [format "%s\t%s\t%s\t%d\t%d\t%d\t%d" $kind $group $name \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Clock nets as lines from the driver to each load: the trunk ends on tree
# cells and macros, a leaf on a register
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[[[$iterm getInst] getMaster] isBlock] || [clock_driver [$iterm getInst]]} {
      lappend loads trunk $point
    } else {
      lappend loads leaf $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq ""} {
    continue
  }
  foreach {kind point} $loads {
    puts $handle [format "wire\t%s\t%s\t%d\t%d\t%d\t%d" $kind [plain [$net getName]] {*}$driver {*}$point]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle [format "blockage\t-\t-\t%d\t%d\t%d\t%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set box [$block getCoreArea]
puts $handle [format "core\t-\t-\t%d\t%d\t%d\t%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set box [$block getDieArea]
puts $handle [format "die\t-\t-\t%d\t%d\t%d\t%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts $handle "dbu\t[$block getDbUnitsPerMicron]"
close $handle
