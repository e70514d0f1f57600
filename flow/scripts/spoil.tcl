# ==============================================================================
# spoil.tcl  Known-bad copy of a placed design for the floorplan check
# ==============================================================================

read_db $::env(FLOW_CHECK_ODB)
set block [ord::get_db_block]

# One macro turned with its pins away from the lanes, one ingress port moved east
foreach inst [$block getInsts] {
  if {[regexp {qbank0} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# One R bank pushed one unit off the grid into its neighbour
foreach inst [$block getInsts] {
  if {[regexp {rbank1} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$block getDbUnitsPerMicron] - 1}] $y
  }
}

# One cell off its power net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
  }
  break
}

set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] 100000 [$die xMax] 100048
write_db $::env(FLOW_DIR)/spoiled.odb
