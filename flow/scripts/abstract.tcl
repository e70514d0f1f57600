# ==============================================================================
# abstract.tcl  Abstract LEF of the routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage [expr {[info exists ::env(FLOW_ABSTRACT_STAGE)] ? $::env(FLOW_ABSTRACT_STAGE) : "final"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserved_level [[$tech findLayer $reserved_layer] getRoutingLevel]

# The reserved M7 tracks belong to the chip, so the obstructions that kept the
# block's router off them are left out of the view.
set freed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    incr freed
  }
}

# The layers below the reserved one are the block's alone
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $reserved_level} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Unbloated, so that M7 is obstructed only where the block draws
write_abstract_lef -bloat_factor 0 $::env(FLOW_VIEWS)/qru.lef
puts "abstract: $freed reserved $reserved_layer tracks left open"
