# ==============================================================================
# eco_apply.tcl  The ECO's threshold-voltage swaps on the routed database
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $::env(FLOW_ROOT)/flow/scripts/wire_check.tcl
set_thread_count $route_threads
if {![info exists ::env(FLOW_ROUTED)] || $::env(FLOW_ROUTED) ni {5_2_reroute 5_2_detail_route}} {
  error "eco_apply: FLOW_ROUTED must name 5_2_reroute or 5_2_detail_route"
}
load_stage $::env(FLOW_ROUTED)
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
check_wires "eco_apply: routed database"

# The swaps that eco.tcl found and checked, made on the database itself.
# The global router is not started, so no wire is touched; a cell and its
# twin have the same pins (the platform's L and SL LEFs differ only in
# their names).
set channel [open $flow_dir/5_3_eco_swaps.txt]
set swaps [split [string trim [read $channel]] "\n"]
close $channel
set applied 0
foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco_apply: cannot swap $name to $master_name" }
  if {![$inst swapMaster $master]} { error "eco_apply: swapMaster refused $name to $master_name" }
  incr applied
}
puts "eco_apply: $applied cells swapped"
check_wires "eco_apply: after the swaps"

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "eco_apply: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} { error "eco_apply: the SLVT share is above the specification's limit" }

# Saved before the extraction, which drops the router's patches (the
# min-area and end-of-line pieces of wire): run 019's ECO database, saved
# after it, had none of the 34,425 patches that the route had on its first
# 20,000 nets, and sign-off found 25,795 M2 min-area faults on it.
save_stage 5_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_3_eco_electrical.rpt
