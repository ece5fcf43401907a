# ============================================================================
# critical_wires.tcl : routed wires of the nets that bind setup
# ============================================================================

source [file dirname [info script]]/common.tcl

# Nets whose driver has less setup slack than this at the slow corner keep
# the metal fill further away. Grounded fill took up to 0.37 ns from
# endpoints that had 0.8 ns, so 1.2 ns leaves room for that loss and more.
set critical_slack_ns 1.2
if {[info exists ::env(CRITICAL_SLACK_NS)]} {
  set critical_slack_ns $::env(CRITICAL_SLACK_NS)
}

flow_load $out/final.odb $::env(FLOW_SDC) slow
set block [flow_block]
set wires_file $out/critical_wires.txt

# ---------------------------------------------------------------- nets left out
# Clock trees are balanced and the scan enable is held constant in this mode
set skipped {}
foreach net [sta::find_all_clk_nets] {
  dict set skipped [$net getName] 1
}
dict set skipped $scan_enable_net 1

# ---------------------------------------------------------------- drivers
# Worst setup slack through the driver of each net, output pins and input ports
set critical {}
set drivers [concat [get_pins -hierarchical -quiet -filter "direction == output" *] [all_inputs]]
foreach driver $drivers {
  set slack [get_property $driver slack_max]
  if {![string is double -strict $slack] || $slack >= $critical_slack_ns} {
    continue
  }
  if {[catch {sta::sta_to_db_pin $driver} term] || $term eq "NULL"} {
    if {[catch {sta::sta_to_db_port $driver} term] || $term eq "NULL"} {
      error "FLOW: no database object for [get_full_name $driver]"
    }
  }
  set net [$term getNet]
  if {$net eq "NULL" || [dict exists $skipped [$net getName]]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $critical $name] || $slack < [dict get $critical $name]} {
    dict set critical $name $slack
  }
}

# ---------------------------------------------------------------- wires
# Length is taken as the long side of each wire shape, for the share alone
set die [$block getDieArea]
set handle [open $wires_file.part w]
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set shapes 0
set signal_nets 0
set unrouted 0
set critical_length 0
set total_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wanted [dict exists $critical [$net getName]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted $wanted
    continue
  }
  incr signal_nets
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  while {[$iterator getNextPath $path]} {
    set segment [odb::dbWirePathShape]
    while {[$iterator getNextShape $segment]} {
      set box [$segment cget -shape]
      if {[$box isVia]} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      incr total_length $length
      if {$wanted} {
        incr critical_length $length
        puts $handle "[[$segment cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr shapes
      }
    }
  }
}
close $handle
file rename -force $wires_file.part $wires_file

set units [$block getDbUnitsPerMicron]
puts [format "FLOW: critical wires of %d nets under %.2f ns setup slack (%d of them unrouted), %d shapes in %s" \
  [dict size $critical] $critical_slack_ns $unrouted $shapes $wires_file]
puts [format "FLOW: critical wire length %.0f um of %.0f um on %d routed signal nets, %.1f%%" \
  [expr {double($critical_length) / $units}] [expr {double($total_length) / $units}] $signal_nets \
  [expr {100.0 * $critical_length / max($total_length, 1)}]]
if {$shapes == 0} {
  error "FLOW: no critical wire found under $critical_slack_ns ns"
}
