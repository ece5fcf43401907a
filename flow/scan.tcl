# ============================================================================
# scan.tcl : scan chains stitched by location after global placement
# ============================================================================

# Follow a clock pin back through buffers, inverters and clock gates to the
# net that roots its tree (a port, a clock mux or another driver).
proc scan_clock_root {net} {
  global scan_root_cache
  set start $net
  set seen 0
  while {[incr seen] < 64} {
    if {[info exists scan_root_cache($net)]} {
      set net $scan_root_cache($net)
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      break
    }
    set net [$input getNet]
  }
  set scan_root_cache($start) $net
  return $net
}

# A flop behind an odd number of clock inverters shifts on the falling edge
proc scan_falling {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverters 0
  for {set seen 0} {$seen < 64} {incr seen} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [expr {$inverters % 2}]
}

# Serpentine over 50 um bands keeps neighbours in a chain close together
proc scan_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([flow_um $y] / 50.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A tie cell left without loads goes with its net
proc scan_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_drop_dead_tie $old
  }
  $iterm connect $net
}

proc scan_drop_dead_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Net driven by an output pin, made if the pin is open
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[string map {/ _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [flow_block] $name]
    $iterm connect $net
  }
  return $net
}

# Lockup latch, transparent while the launching clock is low. It is placed
# beside the flop that launches into it, so that its clock pin joins a leaf
# of that flop's tree after the tree is built. Hung beside the element it
# feeds, lockups were up to 2.9 mm from the nearest leaf of their clock. The
# wire then lies on the half-cycle path to the next element, which has 20 ns
# in shift mode. Its reset is held off by a tie cell of its own.
proc scan_lockup {beside_term clock_net index} {
  global kit_lockup_latch kit_tie_high
  set block [flow_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $kit_lockup_latch] scan_lockup_$index]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $kit_tie_high 0]] scan_lockup_tie_$index]
  set reset [odb::dbNet_create $block scan_lockup_reset_$index]
  [$tie findITerm [lindex $kit_tie_high 1]] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm GATE_N] connect $clock_net
  lassign [scan_term_location $beside_term] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Each chain is {scan_in_net elements scan_out_term}, and each element either
# {flop inst} or {block inst input_term output_term length clock}
proc scan_stitch {chains scan_enable} {
  set lockups 0
  set report {}
  set index 0
  foreach chain $chains {
    lassign $chain input_net elements output_term
    set previous_net $input_net
    set previous_clock ""
    set previous_inst ""
    set previous_falling 0
    set length 0
    set names {}
    foreach element $elements {
      set kind [lindex $element 0]
      set inst [lindex $element 1]
      set falling 0
      if {$kind eq "flop"} {
        set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
        set input [$inst findITerm SCD]
        set falling [scan_falling $inst]
      } else {
        set clock [lindex $element 5]
        set input [lindex $element 2]
      }

      # A falling-edge flop takes the bit that a rising-edge element launched
      # half a cycle before, so the chain shifts one cycle less than it has flops
      if {$falling && $previous_clock ne "" && !$previous_falling} {
        incr length -1
      }

      # Half-cycle paths on either side of a falling-edge flop cover the skew
      # between trees, and a lockup latch there would race the falling edge
      if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_falling && !$falling} {
        set latch [scan_lockup [$previous_inst findITerm Q] [[$previous_inst findITerm CLK] getNet] [incr lockups]]
        scan_connect [$latch findITerm D] $previous_net
        set previous_net [scan_output_net [$latch findITerm Q]]
        lappend names [$latch getName]
      }
      if {$kind eq "flop"} {
        scan_connect $input $previous_net
        scan_connect [$inst findITerm SCE] $scan_enable
        set previous_net [scan_output_net [$inst findITerm Q]]
        set previous_inst $inst
        incr length
      } else {
        scan_connect $input $previous_net
        set previous_net [scan_output_net [lindex $element 3]]
        incr length [lindex $element 4]
      }
      set previous_clock $clock
      set previous_falling $falling
      lappend names [$inst getName]
    }
    if {[string match *dbBTerm* $output_term]} {
      set old [$output_term getNet]
      $output_term disconnect
      $output_term connect $previous_net
      if {$old ne "NULL" && $old ne $previous_net} {
        scan_drop_dead_tie $old
      }
    } else {
      scan_connect $output_term $previous_net
    }
    lappend report [list $index $length [lindex $names 0] [lindex $names end] [llength $names]]
    incr index
  }
  return [list $report $lockups]
}

# ---------------------------------------------------------------- plan
# A chain never ends on the first stage of a synchronizer
set scan_sync_first_stage {*/stage1*}

proc scan_term {name} {
  if {[string first / $name] < 0} {
    set ports [get_ports -quiet $name]
    if {[llength $ports] != 1} {
      error "FLOW: no port $name"
    }
    return [sta::sta_to_db_port $ports]
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "FLOW: no pin $name"
  }
  return [sta::sta_to_db_pin $pins]
}

# A block's bus pins keep escaped brackets in the database
proc scan_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[string map {\\ {}} [[$iterm getMTerm] getName]] eq $pin} {
      return $iterm
    }
  }
  error "FLOW: no pin $pin on [$inst getName]"
}

proc scan_term_location {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Partition chain lengths, one line a chain: index length first last cells
proc scan_read_lengths {file} {
  set lengths {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)} $line -> index length]} {
      lappend lengths $length
    }
  }
  close $handle
  return $lengths
}

proc scan_plan {} {
  global scan_chains scan_in_pins scan_out_pins level_kind partition scan_sync_first_stage

  # Flops grouped by clock tree, largest tree first
  set groups [dict create]
  foreach cell [get_cells -filter {ref_name =~ sg13g2_sdf*}] {
    set inst [sta::sta_to_db_inst $cell]
    dict lappend groups [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  set sized {}
  dict for {root insts} $groups {
    lappend sized [list [llength $insts] $root]
  }
  set flops {}
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lappend flops {*}[scan_order [dict get $groups [lindex $entry 1]]]
  }

  set block_lengths [lrepeat $scan_chains 0]
  if {$level_kind eq "top"} {
    set block_lengths [scan_read_lengths $::env(FLOW_PARTITION_SCAN)]
    if {[llength $block_lengths] != $scan_chains} {
      error "FLOW: partition has [llength $block_lengths] chains, not $scan_chains"
    }
  }
  set total [expr {[llength $flops] + [tcl::mathop::+ {*}$block_lengths]}]

  # Each chain starts at the flop nearest its scan input, so that the path
  # from the pad stays short in every mode.
  set heads {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    lassign [scan_term_location [scan_term [lindex $scan_in_pins $k]]] px py
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend heads [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }

  set chains {}
  set start 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set share [expr {round($total * ($k + 1.0) / $scan_chains) - round($total * double($k) / $scan_chains)}]
    set count [expr {$share - [lindex $block_lengths $k] - 1}]
    if {$k == $scan_chains - 1} {
      set count [expr {[llength $flops] - $start}]
    }
    set segment [list [lindex $heads $k] {*}[lrange $flops $start [expr {$start + $count - 1}]]]
    incr start $count

    for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $scan_sync_first_stage [[lindex $segment $last] getName]]} {
        break
      }
    }
    set keep [lindex $segment $last]
    set segment [lreplace $segment $last $last]
    lappend segment $keep

    # Falling-edge flops follow the head in one run, which costs one shift
    # cycle per chain. Fed straight from the scan input, they would capture on
    # the edge at which the shift testbench changes that input.
    set falling {}
    set rising {}
    foreach inst $segment {
      if {[scan_falling $inst]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    if {[llength $falling] && ![llength $rising]} {
      error "FLOW: chain $k holds only falling-edge flops"
    }
    set segment [concat [lrange $rising 0 0] $falling [lrange $rising 1 end]]

    set elements {}
    foreach inst $segment {
      lappend elements [list flop $inst]
    }
    if {$level_kind eq "top"} {
      set block [flow_inst $partition]
      # The partition has a tree of its own behind its clock pin
      set clock "tree of [$block getName]"
      lappend elements [list block $block [scan_iterm $block "scan_in\[$k\]"] \
        [scan_iterm $block "scan_out\[$k\]"] [lindex $block_lengths $k] $clock]
    }
    set input_net [[scan_term [lindex $scan_in_pins $k]] getNet]
    lappend chains [list $input_net $elements [scan_term [lindex $scan_out_pins $k]]]
  }
  return $chains
}
