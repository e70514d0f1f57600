# ==============================================================================
# route.tcl  Detailed route and fill
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $detail_route_threads
load_stage 5_1_global_route
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# On the congested database of run 008 the router's first pass took 48
# minutes and left 39,990 markers, and runs 008 and 009 stopped after
# iteration 1 with 7,651 markers. Run 012's database has no global-route
# overflow, but its first pass took 46 minutes, left 45,304 markers (10,716
# of them end-of-line keep-out on M2) and held 41 GB, so twenty iterations
# cannot end in one working session and may not fit in memory. The router
# therefore stops after iteration 1 again, and the markers left are listed
# as misses, until the first pass leaves fewer.
set end_iteration 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -droute_end_iter $end_iteration \
  -drc_report_iter_step 10 -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt]
set markers 0
if {[file exists $flow_dir/reports/5_2_route_drc.rpt]} {
  set channel [open $flow_dir/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $markers routing violations, $antennas antenna violations"
global_connect
save_stage 5_2_detail_route
report_design_area
