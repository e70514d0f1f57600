# ==============================================================================
# repair.tcl  Port buffers, electrical and setup repair after placement
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_2_global_place
load_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_electrical
estimate_parasitics -placement
report_stage 3_3_design

# Capped in iterations: 2,700 took half an hour at 157k cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1200
estimate_parasitics -placement

# Supplies of the new buffers
global_connect

save_stage 3_3_repair
report_stage 3_3_repair

# What repair did to the stall tree
source $::env(FLOW_ROOT)/flow/scripts/stall_tree.tcl
stall_tree_report $flow_dir/reports/3_3_stall_tree.rpt
