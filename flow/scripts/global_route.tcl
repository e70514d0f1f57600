# ==============================================================================
# global_route.tcl  Global route, repair and antennas
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $route_threads
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The reserved M7 tracks are obstructions from the power grid stage, so both
# routers leave them free.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Layer assignment by resistance moves wire from M2 to M5 onto M6 and M7
# (runs/023). On run 020's tree it took the registers' clock spread at SS
# from 70.7 to 42.6 ps by the global route's estimate, and setup before
# repair from -138.4 ps and -53.1 ns to -89.9 ps and -21.7 ns. Each call
# sets the option afresh, so every call below repeats it.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
report_stage 5_1_global_route

# ------------------------------------------------------------------------------
# Repair with global route parasitics
# ------------------------------------------------------------------------------

# Setup repair is capped in iterations: uncapped, each pass re-estimated
# every touched net and held run 007 for over three hours. Capped at 300 on
# the database of run 008 it took WNS from -578.5 to -442.2 ps in minutes,
# nearly all by Vt swaps, which need no new routing.
repair_electrical $route_slew_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $route_setup_iterations -skip_last_gasp
estimate_parasitics -global_routing
unset_dont_use $hold_buffers

# A scan input fed from its own clock leaf shares the leaf's arrival with its
# launch, so an error in the estimated clock falls alike on both ends. Such
# links are held to the tree stage's margin and every other path to the
# route stage's. The check arc is disabled in this session only, for the
# first pass.
source $::env(FLOW_ROOT)/flow/scripts/scan_order.tcl
set shared_leaf [scan_shared_leaf_pins]
set shared_cells [get_cells -of_objects $shared_leaf]
set shared_names [dict create]
foreach pin $shared_leaf { dict set shared_names [get_full_name $pin] 1 }
puts "global_route: [llength $shared_leaf] scan inputs fed from their own clock leaf"
set_disable_timing -from CLK -to SI $shared_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffers
unset_disable_timing -from CLK -to SI $shared_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $route_hold_buffers

# Scan-in pins that hold repair left short get a hold buffer of their own on
# the pin, in two rounds. repair_timing buffers the driving net, which also
# feeds registers short of setup, and stopped there (RSZ-0064): run 009
# signed off with hold misses of up to 51.3 ps, all on scan-in pins. The
# pins are mended up to the hold margin: run 016 met 0 here and signed off
# 3 scan-in pins at FF 4.5 ps short with the routed parasitics.
# The pins of a corner are listed before any buffer goes in, so that no
# path end is read across a change of the netlist. Run 024 stopped in this
# step on an assertion in get_property of a path end; the cause was not
# reproduced (on run 025's database the interleaved loop buffered 205 pins
# at a 40 ps margin without fault), so this is a guard, not a proven fix
# (runs/024).
set mended 0
foreach round {1 2} {
  foreach corner [dict keys $corner_tags] {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $route_hold_margin -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin lib_pin_name] ne "SI"} continue
      if {[dict exists $shared_names [get_full_name $pin]] && [get_property $path_end slack] >= $hold_margin} continue
      lappend short $pin
    }
    foreach pin $short {
      insert_buffer -buffer_cell [lindex $hold_buffers end] -load_pins $pin \
        -buffer_name scan_hold_$mended -net_name scan_hold_net_$mended
      incr mended
    }
    estimate_parasitics -global_routing
  }
}
puts "global_route: $mended hold buffers on scan-in pins"
set_dont_use $hold_buffers

# The wider displacement lets the egress registers at the east edge find
# sites.
detailed_placement -max_displacement $route_displacement
check_placement
# Every net is routed again, with the first route's rip-up and reroute. In
# run 025 the repair and the incremental route after it put the guides of M4
# and M6 in the lane array on 82% and 84% of their raw tracks, against 78%
# and 63% after the first route, and the detailed router's first pass left
# most of its markers on those layers; an incremental route with no change
# moved no guide, so the extra wire came with the repair's nets (runs/026).
# A few overflowing gcells are left to the detailed router; more than the
# bound stop the stage. The router writes its congestion report only when
# overflow remains, so no earlier file of that name is left.
set route_overflow_limit 20
set repair_report $flow_dir/reports/5_1_congestion_repair.rpt
file delete $repair_report
grt::set_congestion_report_file $repair_report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $repair_report -verbose \
  -resistance_aware
set overflows 0
if {[file exists $repair_report]} {
  set channel [open $repair_report]
  set overflows [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$overflows == 0} { error "global_route: $repair_report lists no gcell" }
} else {
  puts "global_route: no congestion report written, so no overflow remains"
}
puts "global_route: $overflows overflowing gcells after the second route"
if {$overflows > $route_overflow_limit} {
  error "global_route: $overflows overflowing gcells after repair, more than $route_overflow_limit"
}
estimate_parasitics -global_routing
global_connect
report_stage 5_1_repair

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# repair runs only where a routing layer has a rule.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { lappend antenna_layers [$layer getName] }
}
if {[llength $antenna_layers]} {
  repair_antennas -iterations 3
} else {
  puts "global_route: no antenna rule on any layer, antenna repair skipped"
}

save_stage 5_1_global_route
