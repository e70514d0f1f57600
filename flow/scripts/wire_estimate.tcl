# ==============================================================================
# wire_estimate.tcl  Placement against global-route parasitics
# ==============================================================================

# Usage: FLOW_ROOT=. FLOW_DIR=RUN openroad -no_init -exit flow/scripts/wire_estimate.tcl
# Times one global-routed database twice, with the placement estimate and with
# the global route's layers, and lists the nets of the worst paths with their
# estimated and routed lengths.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 5_1_global_route
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ------------------------------------------------------------------------------
# Slack under each estimate
# ------------------------------------------------------------------------------

proc worst_paths {count} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

estimate_parasitics -placement
puts "wire_estimate: placement estimate"
report_worst_slack -max -digits 1
report_tns -digits 1
set placement_slack [dict create]
foreach path_end [worst_paths 2000] {
  dict set placement_slack [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

estimate_parasitics -global_routing
puts "wire_estimate: global-route parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Worst paths: slack under both, and their nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach path_end [worst_paths 200] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set before [expr {[dict exists $placement_slack $endpoint] ? [dict get $placement_slack $endpoint] : "-"}]
  lappend rows [list $endpoint $before [get_property $path_end slack]]
}
puts "wire_estimate: worst 20 endpoints, slack with placement estimate and with global route (ps)"
foreach row [lrange $rows 0 19] {
  puts [format "  %8s %8.1f  %s" [expr {[lindex $row 1] eq "-" ? "-" : [format %.1f [lindex $row 1]]}] [lindex $row 2] [lindex $row 0]]
}

# Nets of the worst paths, read from the path report
set report $flow_dir/reports/wire_estimate_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -fields {net} > $report
set channel [open $report]
set nets [regexp -all -inline -line {^\s+(\S+) \(net\)} [read $channel]]
close $channel
set nets [lmap {match name} $nets {set name}]

# Guide length against the bounding box of the pins. A guide is at least a
# gcell long, so short nets read long.
set total_box 0.0
set total_route 0.0
set detours {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} continue
  set box [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set route 0.0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set route [expr {$route + double(max([$guide_box dx], [$guide_box dy])) / $dbu}]
  }
  set total_box [expr {$total_box + $box}]
  set total_route [expr {$total_route + $route}]
  lappend detours [list $name $box $route]
}
puts [format "wire_estimate: %d nets on the worst 50 paths, pin box %.0f um, global route %.0f um (%.2f)" \
  [llength $detours] $total_box $total_route [expr {$total_route / max($total_box, 1.0)}]]
foreach row [lrange [lsort -real -decreasing -index 2 $detours] 0 19] {
  puts [format "  box %7.1f um  route %7.1f um  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
