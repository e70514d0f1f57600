# ==============================================================================
# eco_buffers.tcl  Slew repair on the routed database by new buffers only
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $::env(FLOW_ROOT)/flow/scripts/wire_check.tcl
set_thread_count $route_threads
# Slew repair aims 20% under the Liberty limit (256 ps at SS)
set eco_slew_margin 20
load_stage 5_3_eco
set ::clock_tree_built 1
load_constraints
file mkdir $flow_dir/reports
set block [ord::get_db_block]
check_wires "eco_buffers: the ECO's database"

# The threshold-voltage ECO's extraction, which describes these wires
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}

# Why buffers here. The slew misses of the routed block sit on nets that the
# detailed router took far round the lane array's crowded window: in run 030
# net18562 runs 313 um of wire between pins 121 um apart and carries 54 fF,
# so its 0.908 ns at place18561/A is the wire's own RC, which no driver of
# the other threshold voltage can mend. A buffer part way along splits that
# RC. The new buffers and the cells that the repair resizes go into free
# sites; every other cell is locked where it stands, so only the nets of the
# new and resized cells lose their wires and are routed again
# (eco_route.tcl).
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
if {[dict size $before] + [llength $added] != [llength [$block getInsts]]} {
  error "eco_buffers: the repair removed cells"
}
puts "eco_buffers: repair_design added [llength $added] cells and resized [llength $resized]"

# Only the new and resized cells are unlocked, so only they move
detailed_placement
foreach inst [concat $added $resized] {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "eco_buffers: cell [$inst getName] is [$inst getPlacementStatus] after legalization"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
check_placement

# The nets of the new and resized cells: the old net's wire joined pins
# that now hang on a buffer or have moved, so it is taken off, and the
# global router guides each of them.
set ripped 0
set dirty [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
global_route -end_incremental
puts "eco_buffers: [dict size $dirty] nets of the new and resized cells, $ripped of them lost their wires"

set unguided 0
dict for {name net} $dirty {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    puts "eco_buffers: net $name has no global-route guide"
  }
}
if {$unguided > 0} { error "eco_buffers: $unguided nets of the new and resized cells have no guide" }

save_stage 5_4_eco_buffers
set dbu [$block getDbUnitsPerMicron]
set channel [open $flow_dir/reports/5_4_eco_buffers.txt w]
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $channel
report_design_area
