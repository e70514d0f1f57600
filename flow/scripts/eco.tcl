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
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -droute_end_iter $eco_end_iteration -verbose 1
set markers 0
if {[file exists $flow_dir/reports/5_3_eco_drc.rpt]} {
  set channel [open $flow_dir/reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers routing violations after the ECO route"
global_connect
save_stage 5_3_eco

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Filler cells only: decap cells placed after routing can break M1 spacing.
# SLVT cells sit on their own implant and take the SLVT fillers (DPL-0050).
filler_placement $filler_masters
check_placement
global_connect
save_stage 5_route

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------

read_extracted 5_3_eco_after
report_stage 5_3_eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_3_eco_after_electrical.rpt
report_design_area
