# ==============================================================================
# reroute.tcl  Route again the nets of the route stage's markers
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $::env(FLOW_ROOT)/flow/scripts/route_wired.tcl
set_thread_count $detail_route_threads
load_stage 5_2_detail_route
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The route stage stops after iteration 1 (route.tcl). This script takes up
# its database and routes again only the nets that its markers name.
#
# The wires of each net named in a marker are destroyed, so that both nets
# of a spacing or short marker are routed again from their global-route
# guides, and every other net loses its guides, so that the router keeps its
# wires (route_wired.tcl).
#
# Run 018 ran this script by hand with the router's own end of 64
# iterations: after iterations 0 to 4 its markers were 43,965 / 6,681 /
# 4,461 / 2,129 / 1,577, at 27 to 65 minutes an iteration and 43.5 GB peak,
# and the session ended before the router did, which saves nothing before
# its end. The stage therefore ends after iteration 6, about five hours;
# with the stages before and after it that outlasts a working session, so
# the default flow leaves the stage out and make runs it only with
# FLOW_REROUTE=1 (flow.mk). The markers left are misses.
set reroute_end_iteration 6
set report $flow_dir/reports/5_2_route_drc.rpt
if {![file exists $report]} { error "reroute: the route stage's marker report $report is missing" }
set channel [open $report]
set marker_nets [dict create]
set markers_read 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type} $line]} { incr markers_read }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} { dict set marker_nets $name 1 }
  }
}
close $channel
set missing 0
set ripped 0
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} {
    incr missing
    if {$missing <= 10} { puts "reroute: marker net $name is not in the database" }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
if {$missing > 0} { error "reroute: $missing nets of the route stage's markers are not in the database" }
puts "reroute: $markers_read markers of the route stage name [dict size $marker_nets] nets; $ripped of them lost their wires"

keep_wires reroute
route_to_iteration reroute 5_2_reroute $reroute_end_iteration 5
global_connect
save_stage 5_2_reroute

# ------------------------------------------------------------------------------
