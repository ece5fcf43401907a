# ============================================================================
# spares.tcl : spare cell groups on a staggered grid
# ============================================================================

set spare_kinds {
  inv     sg13g2_inv_1
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  and2    sg13g2_and2_1
  or2     sg13g2_or2_1
  xor2    sg13g2_xor2_1
  mux2    sg13g2_mux2_1
  buf     sg13g2_buf_1
  dff     sg13g2_dfrbpq_1
}

# ---------------------------------------------------------------- rows
# Rows are cut around the macros' halos, so they are the standard-cell area.
# A cell's centre lies on its row's centre line.
set spare_block [flow_block]
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] $row]
}

# A group's cells stand side by side, centred on its point. The reach is
# counted to the nearest of them and loses one site to the site grid.
set spare_width 0
foreach {kind cell} $spare_kinds {
  lappend spare_widths [[[ord::get_db] findMaster $cell] getWidth]
  incr spare_width [lindex $spare_widths end]
}
set spare_span  [expr {$spare_width - ([lindex $spare_widths 0] + [lindex $spare_widths end]) / 2}]
set spare_reach [expr {[flow_dbu $spare_distance] - [flow_dbu $kit_site_width]}]

# Nearest place on a row long enough for a group
proc spare_nearest_row {x y} {
  global spare_rows spare_width
  set best {}
  foreach entry $spare_rows {
    lassign $entry x0 yc x1 row
    if {$x1 - $x0 < $spare_width} {
      continue
    }
    set px [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($px - $x) + abs($yc - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $yc $row]
    }
  }
  return $best
}

# A group's centre, moved so that its cells fit in the row, on the site grid
proc spare_fit {px row} {
  global spare_span spare_widths spare_width kit_site_width
  set box [$row getBBox]
  set site [flow_dbu $kit_site_width]
  set left [expr {$spare_span / 2 + [lindex $spare_widths 0] / 2}]
  set x [expr {min(max($px - $left, [$box xMin]), [$box xMax] - $spare_width)}]
  set x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
  return [expr {$x + $left}]
}

# First place of a row that no group reaches, or nothing. A point is the
# centre of a group, its row and the span of its cells' centres in x.
proc spare_gap {points x0 yc x1} {
  global spare_reach
  set spans {}
  foreach point $points {
    lassign $point px py row span
    set room [expr {$spare_reach - abs($py - $yc)}]
    if {$room >= 0} {
      lappend spans [list [expr {$px - $span / 2 - $room}] [expr {$px + $span / 2 + $room}]]
    }
  }
  set reached $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reached} {
      break
    }
    set reached [expr {max($reached, $to)}]
  }
  return [expr {$reached >= $x1 ? "" : $reached}]
}

# ---------------------------------------------------------------- grid
# A group reaches a hexagon, a diamond of radius r stretched by the group's
# span s. These tile the plane about points 2r + s apart on lines r apart,
# alternate lines offset by half that. Lines run on row centres. A point off
# the rows moves to the nearest one, and a row end that no group then
# reaches gets another group. Groups whose area others reach are dropped.
set core [$spare_block getCoreArea]
set row_height [flow_dbu $kit_row_height]
set spare_lines [expr {$spare_reach / $row_height}]
set spare_pitch [expr {2 * $spare_reach + $spare_span}]

# A group for a gap: on the nearest row that holds it, else stacked one
# cell a row in the gap's own channel, which is too narrow for a group
proc spare_patch {gap yc x0 x1 row} {
  global spare_reach spare_span
  lassign [spare_nearest_row [expr {$gap + $spare_reach}] $yc] distance px py seat
  set px [spare_fit $px $seat]
  if {max(abs($px - $gap) - $spare_span / 2, 0) + abs($py - $yc) <= $spare_reach} {
    return [list $px $py $seat $spare_span]
  }
  lassign [spare_nearest_row $gap $yc] distance px py seat
  set px [spare_fit $px $seat]
  if {max(abs($px - $gap) - $spare_span / 2, 0) + abs($py - $yc) <= $spare_reach} {
    return [list $px $py $seat $spare_span]
  }
  return [list [expr {min(max($gap, $x0), $x1)}] $yc $row 0]
}

proc spare_grid {shift_x shift_rows} {
  global core row_height spare_lines spare_pitch spare_reach spare_span spare_rows
  set points {}
  set pitch_y [expr {$spare_lines * $row_height}]
  for {set line -1} {$line * $pitch_y <= [$core dy] + $pitch_y} {incr line} {
    set y [expr {[$core yMin] + $row_height / 2 + ($shift_rows + $line * $spare_lines) * $row_height}]
    set offset [expr {$shift_x + ($line & 1) * $spare_pitch / 2}]
    for {set x [expr {[$core xMin] - $spare_pitch + $offset}]} {$x <= [$core xMax] + $spare_pitch} {incr x $spare_pitch} {
      lassign [spare_nearest_row $x $y] distance px py row
      if {$distance <= $spare_reach} {
        lappend points [list [spare_fit $px $row] $py $row $spare_span]
      }
    }
  }
  foreach entry $spare_rows {
    lassign $entry x0 yc x1 row
    set last ""
    while {[set gap [spare_gap $points $x0 $yc $x1]] ne ""} {
      if {$gap eq $last} {
        error "FLOW: no spare group reaches [flow_um $gap] [flow_um $yc] um"
      }
      set last $gap
      lappend points [spare_patch $gap $yc $x0 $x1 $row]
    }
  }
  return $points
}

proc spare_prune {points} {
  global spare_reach spare_rows
  set kept $points
  foreach point $points {
    set py [lindex $point 1]
    set others [lsearch -all -inline -not -exact $kept $point]
    set near {}
    foreach other $others {
      if {abs([lindex $other 1] - $py) <= 2 * $spare_reach} {
        lappend near $other
      }
    }
    set needed 0
    foreach entry $spare_rows {
      lassign $entry x0 yc x1
      if {abs($yc - $py) <= $spare_reach && [spare_gap $near $x0 $yc $x1] ne ""} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set kept $others
    }
  }
  return $kept
}

# The grid's phase is chosen for the fewest groups, in eighths of its pitch
# and sixths of its line spacing
set spare_points {}
for {set i 0} {$i < 8} {incr i} {
  for {set j 0} {$j < 6} {incr j} {
    set points [spare_prune [spare_grid [expr {$i * $spare_pitch / 8}] [expr {$j * $spare_lines / 6}]]]
    if {![llength $spare_points] || [llength $points] < [llength $spare_points]} {
      set spare_points $points
      set spare_phase [list $i $j]
    }
  }
}

# ---------------------------------------------------------------- cells
# Every input goes to the high ties, which the registers' resets around the
# group already use. The flip-flop hangs on the ungated clock, so that a
# later change needs no clock wiring and the tree is balanced with it.
# Groups are FIRM, so legalization moves the cells around them and their
# centres stay on the grid.
set spare_tie [odb::dbInst_create $spare_block [[ord::get_db] findMaster [lindex $kit_tie_high 0]] spare_tie]
set spare_tie_net [odb::dbNet_create $spare_block spare_tie_net]
[$spare_tie findITerm [lindex $kit_tie_high 1]] connect $spare_tie_net
set spare_clock [$spare_block findNet $spare_clock_net]
if {$spare_clock eq "NULL"} {
  error "FLOW: no clock net $spare_clock_net for the spare flip-flops"
}

set previous {}
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $spare_points]] {
  lassign $point px py row span
  if {[llength $previous] && [lindex $previous 1] == $py && $px - [lindex $previous 0] < $spare_width} {
    error "FLOW: spare groups at [flow_um [lindex $previous 0]] and [flow_um $px] um overlap"
  }
  set previous $point
}

# Rows by their lower edge, for stacked groups
set site [flow_dbu $kit_site_width]
foreach row [$spare_block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

# Seat of a cell centred near px in the row at y, or nothing
proc spare_stack_seat {y px width} {
  global rows_at site
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || [$box dx] < $width} {
      continue
    }
    set x [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    return [list [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}] $row]
  }
  return ""
}

# One site position a cell: side by side in a row, or one row each upward,
# else downward, for a stacked group
proc spare_seats {px row span} {
  global spare_widths spare_span row_height
  set box [$row getBBox]
  set seats {}
  if {$span == $spare_span} {
    set x [expr {$px - $spare_span / 2 - [lindex $spare_widths 0] / 2}]
    foreach width $spare_widths {
      lappend seats [list $x $row]
      incr x $width
    }
    return $seats
  }
  foreach step [list $row_height [expr {-$row_height}]] {
    set seats {}
    set y [$box yMin]
    foreach width $spare_widths {
      set seat [spare_stack_seat $y $px $width]
      if {$seat eq ""} {
        break
      }
      lappend seats $seat
      incr y $step
    }
    if {[llength $seats] == [llength $spare_widths]} {
      return $seats
    }
  }
  error "FLOW: no stack of spare cells fits at [flow_um $px] [flow_um [$box yMin]] um"
}

set group 0
set stacked 0
set spare_cells {}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $spare_points]] {
  lassign $point px py row span
  incr group
  if {$span != $spare_span} {
    incr stacked
  }
  foreach {kind cell} $spare_kinds seat [spare_seats $px $row $span] {
    lassign $seat x seat_row
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $spare_block $master [format "spare_g%03d_%s" $group $kind]]
    $inst setOrient [$seat_row getOrient]
    $inst setLocation $x [[$seat_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } else {
        $iterm connect $spare_tie_net
      }
    }
    if {$kind ne "dff"} {
      lappend spare_cells [$inst getName]
    }
  }
}
puts [format "FLOW: %d spare groups (%d stacked), %d cells, reach %.2f um, span %.2f um, pitch %.2f by %.2f um, phase %s" \
  $group $stacked [expr {$group * [llength $spare_kinds] / 2}] [flow_um $spare_reach] [flow_um $spare_span] \
  [flow_um $spare_pitch] [expr {$spare_lines * $kit_row_height}] $spare_phase]
