# ==============================================================================
# eco.tcl  Timing and electrical ECO on the routed database
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $route_threads
load_stage 5_2_detail_route
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

proc read_extracted {name} {
  global flow_dir platform corner_tags
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $flow_dir/$name.spef
  }
}

define_process_corner -ext_model_index 0 X
read_extracted 5_3_eco_before
report_stage 5_3_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_3_eco_before_electrical.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $eco_setup_iterations -skip_last_gasp
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffers
set_dont_use $hold_buffers

# ------------------------------------------------------------------------------
# Legalization of the changed cells
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement -max_displacement $route_displacement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement

# ------------------------------------------------------------------------------
# Route the touched nets
# ------------------------------------------------------------------------------

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $flow_dir/reports/5_3_eco_congestion.rpt

# The router of this OpenROAD routes every net again from its guides, and the
# wires of the routed database are not kept (run 015: track assignment of
# the ECO's route took the same 1,049,000 wires as the route stage's). Its
# memory is the machine's, so it runs in a session of its own, eco_route.tcl,
# with neither parasitics nor timing loaded. Every signal net must then have
# its guides in the database.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    if {$unguided <= 10} { puts "eco: net [$net getName] has no route guides" }
  }
}
if {$unguided > 0} {
  error "eco: $unguided signal nets have no route guides after the incremental global route"
}
global_connect
save_stage 5_3_eco
report_design_area
