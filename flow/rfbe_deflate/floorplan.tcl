# ============================================================================
# floorplan.tcl : rfbe_deflate pin placement
# ============================================================================

foreach {patterns edge from to} $pin_groups {
  foreach pattern $patterns {
    if {[llength [get_ports -quiet $pattern]] == 0} {
      error "FLOW: pin group pattern $pattern matches no port"
    }
  }
  set_io_pin_constraint -pin_names $patterns -region $edge:$from-$to
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -corner_avoidance 20
