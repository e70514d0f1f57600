# ==============================================================================
# final.tcl  Final database, netlist and extracted parasitics
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 5_route

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage final
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $flow_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef

set ::clock_tree_built 1
load_constraints
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $flow_dir/final.spef
}
report_clock_skew
report_stage final
