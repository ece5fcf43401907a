# ============================================================================
# clock.tcl : rfbe_deflate steps after the clock tree
# ============================================================================

# The top's tree drives clk with the latency of the partition's views taken
# off, so the pin must reach the tree's roots alone: the register tree's
# root and the root of the clock gates' tree, with its delay buffers.
set roots {}
foreach iterm [[[[flow_block] findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "FLOW: clk reaches [$inst getName] outside the tree's roots"
  }
  lappend roots [$inst getName]
}
puts "FLOW: clk drives [llength $roots] root buffers: [join $roots { }]"
