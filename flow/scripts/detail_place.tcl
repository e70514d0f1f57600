# ==============================================================================
# detail_place.tcl  Legalization and placement reports
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_3_repair
load_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_4_detail_place
report_stage 3_4_detail_place
