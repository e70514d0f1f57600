# ==============================================================================
# fill.tcl  Fill of the routed database
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
# The ECO's database (with FLOW_SLEW_ECO=1 the slew ECO's route), or with
# FLOW_ECO=0 the route stage's (flow.mk)
if {![info exists ::env(FLOW_FILL_FROM)] || $::env(FLOW_FILL_FROM) ni {5_3_eco 5_5_eco_route 5_2_reroute 5_2_detail_route}} {
  error "fill: FLOW_FILL_FROM must name 5_3_eco, 5_5_eco_route, 5_2_reroute or 5_2_detail_route"
}
load_stage $::env(FLOW_FILL_FROM)

# Filler cells only: decap cells placed after routing can break M1 spacing.
# SLVT cells sit on their own implant and take the SLVT fillers (DPL-0050).
filler_placement $filler_masters
check_placement
global_connect
save_stage 5_route
report_design_area
