# ==============================================================================
# floorplan.tcl  Core outline and reserved M7 tracks
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_netlist $flow_dir/1_synth.v
load_constraints

# ------------------------------------------------------------------------------
# Fixed outline; the synthesized area is recorded against it
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set row_height 0.270
set site_width 0.054
foreach {length step} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "floorplan: core length $length um is not a multiple of $step um"
  }
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: %d cells, cell area %.1f um2, macro area %.1f um2" $cell_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, %.1f%% utilization), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

set record [open $flow_dir/floorplan.txt w]
puts $record [list cell_area $cell_area macro_area $macro_area cell_count $cell_count]
close $record

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
remove_buffers

save_stage 2_1_floorplan
