# ============================================================================
# ties.tcl : shared tie cells by location
# ============================================================================

# Synthesis leaves one tie cell per constant, with thousands of pins. Each
# new tie drives at most tie_fanout pins whose box has a half perimeter of
# at most tie_span.

# ---------------------------------------------------------------- tied pins
set tie_block [flow_block]
set tied_pins [dict create high {} low {}]
set tie_count_before 0
foreach inst [$tie_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $kit_tie_high 0]} {
    set value high
    set port [lindex $kit_tie_high 1]
  } elseif {$master eq [lindex $kit_tie_low 0]} {
    set value low
    set port [lindex $kit_tie_low 1]
  } else {
    continue
  }
  incr tie_count_before
  set net [[$inst findITerm $port] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      error "FLOW: tie net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend tied_pins $value [list $iterm \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------- grouping
# Recursive bisection across the longer side of the pins' box. A cut keeps
# whole groups of tie_fanout on its first side, so every group but the last
# of each cut is full.
proc tie_groups {pins fanout span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count <= $fanout && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {$groups > 1 ? $fanout * ($groups / 2) : $count / 2}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
                 [tie_groups [lrange $sorted $first end] $fanout $span]]
}

# ---------------------------------------------------------------- new ties
# A tie stands at the median of its pins, and detailed placement moves it to
# the nearest free site.
set tie_master(high) [[ord::get_db] findMaster [lindex $kit_tie_high 0]]
set tie_master(low)  [[ord::get_db] findMaster [lindex $kit_tie_low 0]]
set tie_port(high)   [lindex $kit_tie_high 1]
set tie_port(low)    [lindex $kit_tie_low 1]
set tie_index 0
set tie_largest 0
foreach value {high low} {
  set pins [dict get $tied_pins $value]
  if {![llength $pins]} {
    continue
  }
  foreach group [tie_groups $pins $tie_fanout [flow_dbu $tie_span]] {
    incr tie_index
    set inst [odb::dbInst_create $tie_block $tie_master($value) tie_${value}_$tie_index]
    set net [odb::dbNet_create $tie_block tie_${value}_net_$tie_index]
    [$inst findITerm $tie_port($value)] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    set x [lindex [lsort -integer [lmap pin $group {lindex $pin 1}]] [expr {[llength $group] / 2}]]
    set y [lindex [lsort -integer [lmap pin $group {lindex $pin 2}]] [expr {[llength $group] / 2}]]
    $inst setLocation [expr {$x - [$tie_master($value) getWidth] / 2}] [expr {$y - [$tie_master($value) getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set tie_largest [expr {max($tie_largest, [llength $group])}]
  }
}
puts [format "FLOW: %d tied pins high and %d low, %d tie cells in place of %d, at most %d pins a tie" \
  [llength [dict get $tied_pins high]] [llength [dict get $tied_pins low]] $tie_index $tie_count_before $tie_largest]
