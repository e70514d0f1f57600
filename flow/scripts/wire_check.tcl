# ==============================================================================
# wire_check.tcl  Every routed signal net keeps a wire
# ==============================================================================

# Fails when a signal net with two or more pins has no wire. Run on the
# ECO's database, whose swaps must keep every wire of the routed one.
proc check_wires {label} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend missing [$net getName] }
  }
  if {[llength $missing] > 0} {
    error "$label: [llength $missing] signal nets have no wire, first [lrange $missing 0 4]"
  }
  puts "$label: every signal net has a wire"
}
