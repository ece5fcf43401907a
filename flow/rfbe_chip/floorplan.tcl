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
place_io_terminals */pad
remove_io_rows
