# ==============================================================================
# fill.tcl  Fill of the routed database without the ECO (FLOW_ECO=0)
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 5_2_detail_route

# Filler cells only: decap cells placed after routing can break M1 spacing.
# SLVT cells sit on their own implant and take the SLVT fillers (DPL-0050).
filler_placement $filler_masters
check_placement
global_connect
save_stage 5_route
report_design_area
