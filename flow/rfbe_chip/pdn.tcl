# ============================================================================
# pdn.tcl : rfbe_chip core ring, straps and macro grids
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD   -pin_pattern {^VDD$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$} -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core
# The ring joins the vdd and vss pins of the pads, which are fed by the four
# VDD and VSS pad pairs on the north edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch_tm2 \
  -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAMs
define_pdn_grid -name sram -macro -cells $kit_sram_list -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width_m5 \
  -pitch $macro_strap_pitch_m5 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- partition
# Its grid ends on TopMetal1: the top's TopMetal2 straps drop onto it.
define_pdn_grid -name partition -macro -cells rfbe_deflate -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- supply pads
# The ring reaches the pad buses only across the west and east rows, so the
# north supply pads fed the core through the I/O ring's bus and its corners
# (run r11: about 20 mA on the outer two pads of each rail, 0.1 mA on the
# inner two). Each VDD pad is joined to the outer ring on TopMetal2 over its
# own vdd pin. The vss bus is the innermost TopMetal1 bus of every north pad,
# so each VSS strap that ends on the north ring is carried on up into it.
# The shared floorplan script runs pdngen after this file, so the straps are
# drawn once it returns.
proc connect_supply_pads {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set core  [$block getCoreArea]
  set spacing [flow_dbu 1.64]

  # north ring segment of each net
  foreach name {VDD VSS} layer {TopMetal2 TopMetal2} {
    set best ""
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box getDX] < [$core dx] / 2 || [$box yMin] < [$core yMax]} continue
        if {$best eq "" || [$box yMin] > [$best yMin]} {
          set best $box
        }
      }
    }
    if {$best eq ""} {
      error "FLOW: no north ring segment of $name"
    }
    set ring($name) [list [$best yMin] [$best yMax]]
  }
  if {[lindex $ring(VSS) 1] >= [lindex $ring(VDD) 0]} {
    error "FLOW: the VDD ring must lie outside the VSS ring on the north edge"
  }

  # pins of the north supply pads in die coordinates
  set pads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMax]} continue
    if {[$inst getOrient] ne "MX"} {
      error "FLOW: [$inst getName] is [$inst getOrient], not MX"
    }
    set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
    set layer [expr {$pin eq "vdd" ? "TopMetal2" : "TopMetal1"}]
    set found ""
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} continue
        # the port facing the core, not the bond-pad port at the outer edge
        set y0 [expr {[$box yMax] - [$shape yMax]}]
        set y1 [expr {[$box yMax] - [$shape yMin]}]
        if {$found eq "" || $y0 < [lindex $found 1]} {
          set found [list [expr {[$box xMin] + [$shape xMin]}] $y0 [expr {[$box xMin] + [$shape xMax]}] $y1]
        }
      }
    }
    if {$found eq ""} {
      error "FLOW: no $layer $pin pin on [$inst getName]"
    }
    lappend pads [list [$inst getName] $pin $found]
  }
  if {[llength $pads] != 8} {
    error "FLOW: [llength $pads] north supply pads, not 8"
  }

  # VDD: TopMetal2 from the outer ring to each pad's pin, as one strap at
  # each edge of the pin. TopMetal2 wider than 30 um needs a slit (rule
  # Slt.c.TM2; run r13 failed it with one 65 um joint a pad), so each strap
  # is 28 um wide and the gap between them stays open.
  set strap_max [flow_dbu 28.0]
  set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  foreach pad $pads {
    lassign $pad name pin box
    if {$pin ne "vdd"} continue
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 <= $strap_max} {
      set pieces [list [list $x0 $x1]]
    } elseif {$x1 - $x0 >= 2 * $strap_max + [flow_dbu 5.0]} {
      set pieces [list [list $x0 [expr {$x0 + $strap_max}]] [list [expr {$x1 - $strap_max}] $x1]]
    } else {
      error "FLOW: the vdd pin of $name is [flow_um [expr {$x1 - $x0}]] um wide, too narrow for two straps"
    }
    set total 0
    foreach piece $pieces {
      lassign $piece a b
      odb::dbSBox_create $vdd_wire [$tech findLayer TopMetal2] $a [lindex $ring(VDD) 0] $b $y1 STRIPE
      incr total [expr {$b - $a}]
    }
    puts "FLOW: $name joined to the VDD ring by [llength $pieces] TopMetal2 straps, [flow_um $total] um wide in all"
  }

  # VSS: TopMetal1 straps carried up into the vss bus
  set bus ""
  foreach pad $pads {
    lassign $pad name pin box
    if {$pin eq "vss"} {
      set bus $box
    }
  }
  lassign $bus - bus_y0 - bus_y1
  set others {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] > [lindex $ring(VSS) 0]} {
        lappend others [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] > [flow_dbu 10] || [$box yMax] < [lindex $ring(VSS) 0] || [$box yMax] > [lindex $ring(VDD) 1]} continue
      set clear 1
      foreach other $others {
        if {[$box xMin] < [lindex $other 1] + $spacing && [lindex $other 0] < [$box xMax] + $spacing} {
          set clear 0
        }
      }
      if {$clear} {
        lappend straps [list [$box xMin] [$box yMax] [$box xMax]]
      }
    }
  }
  set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach strap $straps {
    lassign $strap x0 y0 x1
    odb::dbSBox_create $vss_wire [$tech findLayer TopMetal1] $x0 [lindex $ring(VSS) 0] $x1 $bus_y1 STRIPE
  }
  puts "FLOW: [llength $straps] VSS straps carried into the north vss bus"

  # Over the partition no strap of the top ends on the ring, so each VSS pad
  # gets straps of its own with vias onto the ring like those of the grid
  set ring_via ""
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [$box getBlockVia] eq ""} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [$box yMin] != [lindex $ring(VSS) 0]} continue
      if {[$box yMax] == [lindex $ring(VSS) 1] && [$box getDX] == [flow_dbu 4.0]} {
        set ring_via $via
      }
    }
  }
  if {$ring_via eq ""} {
    error "FLOW: no TopMetal1 to TopMetal2 via on the VSS ring to copy"
  }
  set half [flow_dbu 2.0]
  foreach pad $pads {
    lassign $pad name pin box
    if {$pin ne "vss"} continue
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set added 0
    foreach offset {-25 0 25} {
      set x [expr {$centre + [flow_dbu $offset]}]
      set clear 1
      foreach other $others {
        if {$x - $half < [lindex $other 1] + $spacing && [lindex $other 0] < $x + $half + $spacing} {
          set clear 0
        }
      }
      foreach strap $straps {
        if {abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $x) < [flow_dbu 10]} {
          set clear 0
        }
      }
      if {!$clear} continue
      odb::dbSBox_create $vss_wire [$tech findLayer TopMetal1] [expr {$x - $half}] [lindex $ring(VSS) 0] \
        [expr {$x + $half}] $bus_y1 STRIPE
      odb::dbSBox_create $vss_wire $ring_via $x [expr {([lindex $ring(VSS) 0] + [lindex $ring(VSS) 1]) / 2}] STRIPE
      lappend straps [list [expr {$x - $half}] 0 [expr {$x + $half}]]
      incr added
    }
    set under 0
    foreach strap $straps {
      if {[lindex $strap 0] >= [lindex $box 0] && [lindex $strap 2] <= [lindex $box 2]} {
        incr under
      }
    }
    if {$under == 0} {
      error "FLOW: no VSS strap under $name"
    }
    puts "FLOW: $name has $under VSS straps under its pin, $added of them added"
  }
}
trace add execution pdngen leave {apply {args {connect_supply_pads}}}
