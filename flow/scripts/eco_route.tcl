# ==============================================================================
# eco_route.tcl  Detailed route of the ECO's new nets, and further router
#                iterations on the whole routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $::env(FLOW_ROOT)/flow/scripts/wire_check.tcl
# Ten threads. Run 030's route stage held 45.6 GB on six, so nothing else
# runs beside this stage.
set_thread_count 10
# The router's last iteration
set eco_route_end_iteration 2
load_stage 5_4_eco_buffers
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# The router routes a net from its guides when it has guides, and keeps the
# wires of a net that has none (reroute.tcl, runs/018). Every net that kept
# its wire loses its guides, so the first pass routes only the new buffers'
# nets; the later iterations then work on every marker of the block, those
# that the route stage left after its iteration 1 among them.
set kept 0
set to_route 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      if {$unguided <= 10} { puts "eco_route: net [$net getName] has neither wires nor guides" }
    }
    incr to_route
  }
}
if {$unguided > 0} { error "eco_route: $unguided signal nets have neither wires nor guides" }
puts "eco_route: $to_route nets to route, $kept nets keep their wires"

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $flow_dir/reports/5_5_eco_route_drc.rpt -droute_end_iter $eco_route_end_iteration \
  -drc_report_iter_step 1 -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/5_5_eco_route_antennas.rpt]
set markers 0
if {[file exists $flow_dir/reports/5_5_eco_route_drc.rpt]} {
  set channel [open $flow_dir/reports/5_5_eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco_route: $markers routing violations, $antennas antenna violations"
global_connect
check_wires "eco_route: after the route"
save_stage 5_5_eco_route
