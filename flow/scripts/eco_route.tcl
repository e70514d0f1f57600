# ==============================================================================
# eco_route.tcl  Detailed route of the ECO's new nets, and further router
#                iterations on the whole routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $::env(FLOW_ROOT)/flow/scripts/wire_check.tcl
source $::env(FLOW_ROOT)/flow/scripts/route_wired.tcl
# Ten threads. Run 030's route stage held 45.6 GB on six, so nothing else
# runs beside this stage.
set_thread_count 10
# The router's last iteration
set eco_route_end_iteration 2
load_stage 5_4_eco_buffers
file mkdir $flow_dir/reports

# Every net that kept its wire loses its guides (route_wired.tcl), so the
# first pass routes only the new buffers' nets; the later iterations then
# work on every marker of the block, those that the route stage left after
# its iteration 1 among them.
keep_wires eco_route
route_to_iteration eco_route 5_5_eco_route $eco_route_end_iteration 1
global_connect
check_wires "eco_route: after the route"
save_stage 5_5_eco_route
