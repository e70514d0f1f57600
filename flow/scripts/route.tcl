# ==============================================================================
# route.tcl  Global and detailed routing, fill
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $route_threads
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The reserved M7 tracks are obstructions from the power grid stage, so both
# routers leave them free.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# ------------------------------------------------------------------------------
# Repair with global route parasitics
# ------------------------------------------------------------------------------

repair_electrical
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns -max_iterations $route_setup_iterations \
  -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Only the nets that repair and legalization touched are routed again
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_1_repair

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# repair runs only where a routing layer has a rule.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { lappend antenna_layers [$layer getName] }
}
if {[llength $antenna_layers]} {
  repair_antennas -iterations 3
} else {
  puts "route: no antenna rule on any layer, antenna repair skipped"
}
write_guides $flow_dir/5_1_route.guide

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt -output_maze $flow_dir/logs/5_2_maze.log \
  -drc_report_iter_step 10 -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt]
set markers 0
if {[file exists $flow_dir/reports/5_2_route_drc.rpt]} {
  set channel [open $flow_dir/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $markers routing violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Filler cells only: decap cells placed after routing can break M1 spacing
filler_placement $filler_masters
check_placement
global_connect

save_stage 5_route
report_design_area
