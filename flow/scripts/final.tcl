# ==============================================================================
# final.tcl  Final database, netlist and extracted parasitics
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 5_route

# ------------------------------------------------------------------------------
# Nets named after a port
# ------------------------------------------------------------------------------

# buffer_ports moves a port to a new net and leaves the old one under the
# port's name. The tie-low of scan_out[0] also feeds three registers, and the
# written netlist then joined them to the port, which the scan chain drives.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [string map {[ _ ] {}} [$bterm getName]]_unported
    puts "final: net [$net getName] renamed $name"
    $net rename $name
  }
}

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
