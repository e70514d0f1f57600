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
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 \
  -max_iterations $eco_setup_iterations -skip_last_gasp
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_buffers} { $inst setDoNotTouch 0 }
}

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
