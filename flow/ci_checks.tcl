# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks for CI
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(FLOW_STAGE)
flow_load $out/$stage.odb
set block [flow_block]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FLOW CHECK FAIL: $text"
}

# ---------------------------------------------------------------- constraints
if {$::flow_unmatched_constraints > 0} {
  fail "$::flow_unmatched_constraints SDC messages name objects that match nothing"
}
tee -quiet -variable setup_text {check_setup -unconstrained_endpoints}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> count]} {
  fail "$count unconstrained endpoints"
}

# ---------------------------------------------------------------- clock tree
# The kit's fanout limit of 8 holds on every clock net once the tree is built
if {$::clock_tree_built} {
  set over 0
  foreach net [sta::find_all_clk_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 8} {
      incr over
      puts "FLOW: clock net [$net getName] has $loads loads"
    }
  }
  if {$over} {
    fail "$over clock nets above a fanout of 8"
  }
}

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set grid [flow_dbu 0.005]
set boxes {}
foreach {name master x y orientation} $macros {
  if {[catch {flow_inst $name} inst]} {
    fail "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {abs([flow_um [$box xMin]] - $x) > 0.001 || abs([flow_um [$box yMin]] - $y) > 0.001} {
    fail "$name is at [flow_um [$box xMin]] [flow_um [$box yMin]], not $x $y"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ---------------------------------------------------------------- supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "FLOW: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply} {
  fail "$open_supply supply pins on no net"
}
# Before legalization the cells sit off their rails, so only the grid itself
# is held together then.
set grid_args {}
if {[regexp {^(2|3_1)_} $stage]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "grid check of $net: $message"
  }
}

if {[llength $failures]} {
  puts "FLOW CHECKS: [llength $failures] failed"
  exit 1
}
puts "FLOW CHECKS: all passed"
