# ==============================================================================
# pdn.tcl  Power grid from M1 followpins to M7 supply pins
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_4_taps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 straps between the reserved tracks
# ------------------------------------------------------------------------------

# Each strap is one minimum-width wire on the first free track after a
# reserved one: VSS on track 3k+1 and VDD one group east on track 3k+4,
# repeated every 28 groups.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set group_pitch [expr {$reserved_every * $track_pitch}]
set wire [expr {[$layer getWidth] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first [expr {[lindex $tracks 0] / double($dbu)}]

set group [expr {int(ceil(($core_left + 2.0 - $first) / $group_pitch))}]
set strap_x [expr {$first + $group * $group_pitch + $track_pitch - $core_left}]
set strap_pitch [expr {28 * $group_pitch}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $reserved_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $wire -pitch $strap_pitch -offset $strap_x -nets VSS
add_pdn_stripe -grid core -layer M7 -width $wire -pitch $strap_pitch -offset [expr {$strap_x + $group_pitch}] -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grids to the SRAM M4 pins
# ------------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# Every third M7 track from the first one of the block belongs to the chip's
# buses. One wire width of obstruction on each keeps the block's wires off it.
# They are laid after the grid, because pdngen drops every strap that lies at
# minimum spacing from an obstruction.
set half [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "pdn: $reserved reserved $reserved_layer tracks from x = [expr {[lindex $tracks 0] / double($dbu)}] um"


save_stage 2_5_pdn
