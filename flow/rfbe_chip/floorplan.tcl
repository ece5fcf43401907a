# ============================================================================
# floorplan.tcl : rfbe_chip pad ring
# ============================================================================

# ---------------------------------------------------------------- ring nets
# Named before the pads abut, or connect_by_abutment makes nets of its own
add_global_connection -net VDD   -pin_pattern {^vdd$} -power
add_global_connection -net VSS   -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ---------------------------------------------------------------- rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# ---------------------------------------------------------------- pads
# Every pad is named, so that place_pads keeps the order of each list.
foreach {row pads} [list IO_NORTH $pads_north IO_SOUTH $pads_south IO_EAST $pads_east IO_WEST $pads_west] {
  set names {}
  foreach pad $pads {
    lappend names [[flow_inst $pad] getName]
  }
  place_pads -row $row {*}$names
}
place_corners sg13g2_Corner

# Fillers close every gap, so that no supply pad abuts another pad
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$kit_io_fillers
}
connect_by_abutment

# ---------------------------------------------------------------- bond pads
place_bondpad -bond $bond_pad -offset $bond_pad_offset pad_*
place_io_terminals IO_BOND_*/pad
remove_io_rows

# ---------------------------------------------------------------- clock muxes
# The test muxes of the two 100 MHz port clocks stand in the row nearest
# their clock pads, so that each tree starts at its pad. Left to the placer,
# the vi_clk mux sat 600 um from its pad and took 0.9 ns to drive its wire
# (r05). The SPI clock's pad lies north of the partition, with no row near.
foreach {mux pad} {
  u_core/u_vi_clk_mux/u_mux   pad_vi_clk
  u_core/u_so_clk_mux/u_mux   pad_so_clk
} {
  set pad_box [[flow_inst $pad] getBBox]
  set mux_inst [flow_inst $mux]
  set width [[$mux_inst getMaster] getWidth]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set best ""
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + $site * round(double($pad_x - $width / 2 - [$box xMin]) / $site)}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $pad_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "FLOW: no row below $pad for $mux"
  }
  lassign $best distance x y orientation
  $mux_inst setOrient $orientation
  $mux_inst setLocation $x $y
  $mux_inst setPlacementStatus FIRM
  puts "FLOW: $mux placed at [flow_um $x] [flow_um $y] $orientation, beside $pad"
}
