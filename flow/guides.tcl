# ============================================================================
# guides.tcl : every pin of a signal net must lie in its routing guides
# ============================================================================
# Global routing keeps a net's route until an incremental session sees the
# net change. Buffers removed outside such a session leave the merged net
# with the guides of its old route, and detailed routing then joins the pins
# that lie outside them as best it can. In the top of run r18 five nets kept
# guides at their driver alone; two of them had their loads across tile
# buffer u_tb3, and the router crossed the macro grid on Metal5 and left 2
# shorts and 38 markers.

# Signal nets with a pin outside every guide of the net, as a list of
# {net pin} pairs, one for each such net
proc guide_gaps {} {
  set gaps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm $iterms {
      set pin [$iterm getBBox]
      set inside 0
      foreach box $boxes {
        if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] &&
            [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend gaps [list $net $iterm]
        break
      }
    }
  }
  return $gaps
}

proc guide_gap_names {gaps} {
  set names {}
  foreach gap $gaps {
    lassign $gap net iterm
    lappend names "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# Stops the stage on any net whose pins lie outside its guides
proc guide_check {} {
  set gaps [guide_gaps]
  puts "FLOW: [llength $gaps] signal nets with a pin outside their guides"
  if {[llength $gaps]} {
    error "FLOW: pins outside the routing guides: [join [lrange [guide_gap_names $gaps] 0 9] {, }]"
  }
}

# Where any net has a pin outside its guides, the die is routed again from
# the start with the arguments given, which took 10 s on the top of run r18
# without timing. An incremental session did not serve: on the database of
# that run, one pin of each of the five nets disconnected and connected
# again inside it left all five with the same guides.
proc guide_mend {args} {
  set gaps [guide_gaps]
  puts "FLOW: [llength $gaps] signal nets with a pin outside their guides before the check"
  foreach name [guide_gap_names $gaps] {
    puts "FLOW:   $name"
  }
  if {[llength $gaps]} {
    puts "FLOW: global route again from the start"
    global_route {*}$args
  }
  guide_check
}
