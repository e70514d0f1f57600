# ==============================================================================
# eco.tcl  Timing ECO on the routed database, by threshold voltage only:
#          the swaps, which eco_apply.tcl makes
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set_thread_count $route_threads
# The reroute's database, or with FLOW_REROUTE=0 the route stage's (flow.mk)
if {![info exists ::env(FLOW_ROUTED)] || $::env(FLOW_ROUTED) ni {5_2_reroute 5_2_detail_route}} {
  error "eco: FLOW_ROUTED must name 5_2_reroute or 5_2_detail_route"
}
load_stage $::env(FLOW_ROUTED)
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

proc read_extracted {name} {
  global flow_dir platform corner_tags
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $flow_dir/$name.spef
  }
}

define_process_corner -ext_model_index 0 X
read_extracted 5_3_eco_before
report_stage 5_3_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_3_eco_before_electrical.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Why only threshold voltage. An ECO that adds, moves or resizes cells needs
# a detailed route afterwards, and on this block that route is a whole one:
# with guides on every net the router routes every net again (runs/015), and
# with the guides taken off the nets that keep their wires, the nets under
# the 1,616 cells that the first ECO had legalized gave 1,515,048 markers at
# 30% of the first pass (runs/018). A cell and its twin of the other
# threshold voltage share their layout apart from the implant, so a swap
# needs no route, no legalization and no new extraction: the wires and the
# parasitics read above stay valid, and the GDS is written anew from the
# swapped database. Hold and slew repair, which need new cells, are left to
# the route stage's repair, and slew repair also to the optional slew ECO
# (eco_buffers.tcl and eco_route.tcl, FLOW_SLEW_ECO=1 in flow.mk).
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The resizer reports each swap to the global router, which must hold the
# design's guides for that (without it the swap ends in a segmentation fault
# inside the global router, seen on the platform's gcd example). The
# incremental global route is started for that alone and never ended: no
# route follows the swaps, so no guide is used again. Every violating
# endpoint is worked on (-repair_tns 100), not only the worst.
global_route -start_incremental
# The hold buffers are kept as they are. Their twins of the other threshold
# voltage are barred with the other fractional drives (settings.tcl), so
# the swap took 67 of them in run 019 to BUFx4 of the other threshold
# voltage, a different cell that the check below refused; and a faster hold
# buffer would give back the hold margin that it was placed for.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_buffers} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "eco: $held hold buffers kept as they are"
# Both kinds of swap aim at $eco_setup_margin of setup slack at SS rather
# than at zero: with no margin the swaps leave paths at 0.0 ps by this
# extraction, and sign-off's own extraction, which read the same -1.7 ps as
# this one on run 030's worst path, may differ from it by some tenths of a
# picosecond on another.
set eco_setup_margin 2.0
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100 \
  -max_iterations $eco_setup_iterations -skip_last_gasp
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_buffers} { $inst setDoNotTouch 0 }
}

# ------------------------------------------------------------------------------
# Register swaps
# ------------------------------------------------------------------------------

# The resizer leaves the scan flops alone (SDF* are barred in settings.tcl),
# so a path whose gates are all SLVT already keeps its miss: run 030 ended
# the ECO at -1.7 ps on such a path, from lane 0's o_active_byte[0] to its
# p_rr_low[24], launched and captured by LVT flops. Each endpoint still
# short of $eco_setup_margin at SS after the gate swaps has its capture
# register and then its launch register tried as the SLVT twin, which has
# the same layout. A swap stays only if it raises that endpoint's setup
# slack at SS, does not lower the worst setup slack there, and leaves the
# worst hold slack of each corner at or above the smaller of its value
# before the swap and the tree stage's hold margin ($hold_margin); otherwise
# the register takes its LVT master again.

proc register_twin {inst} {
  if {![regexp {^(SDFH\w*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc pin_instance {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} { return NULL }
  return [sta::sta_to_db_inst $cell]
}

proc endpoint_slack {pin} {
  set path [find_timing_paths -path_delay max -corner slow -to $pin]
  return [get_property [lindex $path 0] slack]
}

proc register_swaps {margin} {
  global corner_tags hold_margin
  set near [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  puts "eco: [llength $near] endpoints below $margin ps of setup slack at SS after the gate swaps"
  set tried [dict create]
  set kept 0
  foreach path $near {
    set end [get_property $path endpoint]
    foreach pin [list $end [get_property $path startpoint]] {
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
      set twin [register_twin $inst]
      if {$twin eq "NULL"} continue
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      set slack [endpoint_slack $end]
      if {$slack >= $margin} continue
      set wns [sta::worst_slack -max -corner slow]
      set hold [dict create]
      foreach corner [dict keys $corner_tags] {
        dict set hold $corner [sta::worst_slack -min -corner $corner]
      }
      if {![$inst swapMaster $twin]} { error "eco: swapMaster refused [$inst getName]" }
      set slack_after [endpoint_slack $end]
      set wns_after [sta::worst_slack -max -corner slow]
      set verdict kept
      if {$slack_after <= $slack || $wns_after < $wns} { set verdict "no setup gain" }
      foreach corner [dict keys $corner_tags] {
        set floor [expr {min([dict get $hold $corner], $hold_margin)}]
        set after [sta::worst_slack -min -corner $corner]
        if {$after < $floor} { set verdict [format "hold at %s %.1f ps" $corner $after] }
      }
      puts [format "eco: register %s to %s: endpoint %.1f to %.1f ps, WNS %.1f to %.1f ps, %s" \
        [$inst getName] [$twin getName] $slack $slack_after $wns $wns_after $verdict]
      if {$verdict eq "kept"} {
        incr kept
      } elseif {![$inst swapMaster $master]} {
        error "eco: swapMaster refused [$inst getName] back to [$master getName]"
      }
    }
  }
  puts "eco: $kept registers swapped to SLVT"
}
register_swaps $eco_setup_margin

# ------------------------------------------------------------------------------
# Slew swaps
# ------------------------------------------------------------------------------

# Run 030 signed off with slew over the limit at 225 pins at SS, on 111 nets
# that the detailed router took round the lane array's crowded window, 97 of
# them driven by an LVT cell (runs/030). A driver's SLVT twin drives the
# same wire faster, which can bring a net near the limit under it; on the
# longest detours the wire's own RC keeps the slew over the limit whatever
# drives it. Each net with a pin over its slew limit at SS has its driver
# tried as the SLVT twin, hold buffers and clock nets excepted. A swap stays
# only if it lowers the worst slew on the net, keeps the worst setup slack at
# SS at or above the smaller of its value before the swap and
# $eco_setup_margin, and keeps the hold floors of the register swaps;
# otherwise the driver takes its LVT master again.
proc vt_twin {inst} {
  if {![regexp {^(\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Pins over their slew limit at SS, read from the report that is kept
proc slew_violators {report} {
  report_check_types -max_slew -violators -corner slow > $report
  set pins [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    if {[llength $line] != 5} { error "eco: cannot read the slew report's line: $line" }
    dict set pins [lindex $line 0] 1
  }
  close $channel
  return [dict keys $pins]
}

proc slew_swaps {margin report} {
  global corner_tags hold_margin hold_buffers
  set nets [dict create]
  set pins [slew_violators $report]
  foreach name $pins {
    set net [get_nets -of_objects [get_pins $name]]
    dict set nets [get_full_name $net] $net
  }
  puts "eco: slew over the limit at SS at [llength $pins] pins of [dict size $nets] nets"
  set kept 0
  dict for {name net} $nets {
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    set inst [pin_instance $drivers]
    if {$inst eq "NULL" || [[$inst getMaster] getName] in $hold_buffers} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set twin [vt_twin $inst]
    if {$twin eq "NULL"} continue
    set master [$inst getMaster]
    set slew [net_worst_slew $net]
    set wns [sta::worst_slack -max -corner slow]
    set hold [dict create]
    foreach corner [dict keys $corner_tags] {
      dict set hold $corner [sta::worst_slack -min -corner $corner]
    }
    if {![$inst swapMaster $twin]} { error "eco: swapMaster refused [$inst getName]" }
    set slew_after [net_worst_slew $net]
    set wns_after [sta::worst_slack -max -corner slow]
    set verdict kept
    if {$slew_after >= $slew} { set verdict "no slew gain" }
    if {$wns_after < min($wns, $margin)} { set verdict [format "setup %.1f ps" $wns_after] }
    foreach corner [dict keys $corner_tags] {
      set floor [expr {min([dict get $hold $corner], $hold_margin)}]
      set after [sta::worst_slack -min -corner $corner]
      if {$after < $floor} { set verdict [format "hold at %s %.1f ps" $corner $after] }
    }
    puts [format "eco: driver %s of %s to %s: slew %.1f to %.1f ps, WNS %.1f to %.1f ps, %s" \
      [$inst getName] $name [$twin getName] $slew $slew_after $wns $wns_after $verdict]
    if {$verdict eq "kept"} {
      incr kept
    } elseif {![$inst swapMaster $master]} {
      error "eco: swapMaster refused [$inst getName] back to [$master getName]"
    }
  }
  puts "eco: $kept drivers swapped to SLVT"
}
slew_swaps $eco_setup_margin $flow_dir/reports/5_3_eco_slew_before.rpt
puts "eco: slew over the limit at SS at [llength [slew_violators $flow_dir/reports/5_3_eco_slew_after.rpt]] pins after the swaps"

# Every change must be a swap to the twin of the other threshold voltage:
# the same cell name up to the library's suffix, the same size. Anything
# else would need a route, so it stops the stage.
proc vt_base {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set swapped 0
set other 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr other
    puts "eco: new instance $name"
    continue
  }
  set before [dict get $masters_before $name]
  set master [$inst getMaster]
  set after [$master getName]
  if {$before eq $after} continue
  set old [[ord::get_db] findMaster $before]
  if {[vt_base $before] ne [vt_base $after] || [$old getWidth] != [$master getWidth]
      || [$old getHeight] != [$master getHeight]} {
    incr other
    puts "eco: $name changed from $before to $after, which is not a threshold-voltage twin"
    continue
  }
  incr swapped
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  incr other
  puts "eco: [dict size $masters_before] instances before the repair, [llength [$block getInsts]] after"
}
if {$other > 0} { error "eco: $other changes other than threshold-voltage swaps" }
puts "eco: $swapped cells swapped to the other threshold voltage"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "eco: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
# The specification allows SLVT on at most 28% of the cells ($slvt_limit).
if {$slvt > $slvt_limit * $cells} { error [format "eco: the swaps take the SLVT share above %.0f%%" [expr {100 * $slvt_limit}]] }

report_stage 5_3_eco_repair

# The resizer's swaps destroy the wires of the swapped cells' nets through
# the incremental global route: run 019's first ECO database had 911
# signal nets without a wire, which sign-off found open. This session
# therefore saves no database. It writes the swaps, and eco_apply.tcl makes
# them in a session of its own on the routed database, without the global
# router, and checks that every wire is kept.
set channel [open $flow_dir/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [[$inst getMaster] getName]
  if {$after ne [dict get $masters_before $name]} { puts $channel [list $name $after] }
}
close $channel
puts "eco: $swapped swaps written to $flow_dir/5_3_eco_swaps.txt"
