# ==============================================================================
# timing_model.tcl  Liberty model of the block at one corner
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage final
set corner [lindex $corner_tags 0]
set tag [string tolower [lindex $corner_tags 1]]

# The clock port's driving cell would count into every arc of the model, so
# the functional constraints are read without it.
set channel [open $flow_root/constraints/qru_func.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^\s*set_driving_cell\s.*\[get_ports clk\].*$} $constraints "" constraints]
if {$dropped != 1} { error "timing_model: $dropped clock driving cells found in qru_func.sdc, expected one" }
set model_sdc $flow_dir/timing_model_$tag.sdc
set channel [open $model_sdc w]
puts $channel $constraints
close $channel

# The parasitics are read again after the constraints' set_load
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $flow_dir/final.spef

write_timing_model -library_name qru_$tag -cell_name qru $::env(FLOW_VIEWS)/qru_$tag.lib
puts "timing_model: $corner corner written to qru_$tag.lib"
