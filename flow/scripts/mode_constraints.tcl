# ==============================================================================
# mode_constraints.tcl  Constraints of one mode, resolved on the routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage final
set mode $::env(FLOW_MODE)

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find with the sign-off helper. Read with the tree and its
# parasitics, each budget is written against the register that the helper
# picks, so the written file stands alone.
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $flow_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $flow_root/constraints/qru_$mode.sdc

set written $::env(FLOW_VIEWS)/qru_$mode.sdc
write_sdc -no_timestamp $written.body
set channel [open $written.body]
set body [read $channel]
close $channel
set channel [open $written w]
puts $channel "# qru_$mode.sdc  Generated from the final database by flow/scripts/mode_constraints.tcl (make views)"
puts -nonewline $channel $body
close $channel
file delete $written.body
puts "mode_constraints: $mode written to qru_$mode.sdc"
