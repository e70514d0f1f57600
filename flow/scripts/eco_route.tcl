# ==============================================================================
# eco_route.tcl  Detailed route and fill of the database after the ECO
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $route_threads
load_stage 5_3_eco
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router takes every net from the guides that eco.tcl saved. The session
# holds nothing else, since the router alone held 44.7 GB of the machine's
# 47 GB at eight threads in run 014.
#
# This router routes every net again from its guides, but it also keeps the
# wires that a net already has: on the database of the ECO it reported
# 1,877,629 violations at 30% of its first pass (run 015), against 11,254 at
# that point of run 014's route, and held 47 GB. Every signal net's wires
# are therefore destroyed first, and its guides are kept.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed signal nets destroyed ahead of the route"
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -droute_end_iter $eco_end_iteration \
  -drc_report_iter_step 5 -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/5_3_eco_antennas.rpt]
set markers 0
if {[file exists $flow_dir/reports/5_3_eco_drc.rpt]} {
  set channel [open $flow_dir/reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers routing violations, $antennas antenna violations after the ECO route"
global_connect
save_stage 5_4_eco_route

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Filler cells only: decap cells placed after routing can break M1 spacing.
# SLVT cells sit on their own implant and take the SLVT fillers (DPL-0050).
filler_placement $filler_masters
check_placement
global_connect
save_stage 5_route
report_design_area
