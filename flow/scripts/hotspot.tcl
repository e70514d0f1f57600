# ==============================================================================
# hotspot.tcl  Nets and cells through a congested window
# ==============================================================================

# Usage: FLOW_ROOT=. FLOW_DIR=RUN HOTSPOT_STAGE=5_1_global_route
#        HOTSPOT_WINDOW="x0 y0 x1 y1" openroad -no_init -exit flow/scripts/hotspot.tcl
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage $::env(HOTSPOT_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(HOTSPOT_WINDOW) x0 y0 x1 y1
foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $dbu)}] }

# Group a name by its first two hierarchy levels and its bus base
proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {} base
  regsub -all {\\} $base {} base
  set parts [split $base .]
  if {[llength $parts] > 2} { set parts [lrange $parts 0 2] }
  return [join $parts .]
}

# ------------------------------------------------------------------------------
# Guides through the window, by net group and layer
# ------------------------------------------------------------------------------

set length [dict create]
set nets_by_group [dict create]
set layer_length [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set inside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set bx0 [expr {max([$box xMin], $x0)}]
    set by0 [expr {max([$box yMin], $y0)}]
    set bx1 [expr {min([$box xMax], $x1)}]
    set by1 [expr {min([$box yMax], $y1)}]
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    set span [expr {double(max($bx1 - $bx0, $by1 - $by0)) / $dbu}]
    set layer [[$guide getLayer] getName]
    dict incr layer_length $layer [expr {round($span)}]
    set inside [expr {$inside + $span}]
  }
  if {$inside == 0} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]; break }
  }
  set group [expr {$driver eq "NULL" ? "port [$net getName]" : [group_of $driver]}]
  dict set length $group [expr {[dict exists $length $group] ? [dict get $length $group] + $inside : $inside}]
  dict incr nets_by_group $group
}

puts "hotspot: guide length inside the window by layer (um)"
foreach layer [lsort [dict keys $layer_length]] {
  puts [format "  %-4s %8d" $layer [dict get $layer_length $layer]]
}
puts "hotspot: driver groups by guide length inside the window"
set rows {}
dict for {group total} $length { lappend rows [list $group $total [dict get $nets_by_group $group]] }
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 39] {
  puts [format "  %8.0f um %6d nets  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}

# ------------------------------------------------------------------------------
# Cells inside the window, by group
# ------------------------------------------------------------------------------

set cells [dict create]
set area 0.0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr cells [group_of [$inst getName]]
}
set window_area [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
puts [format "hotspot: cell area %.0f of %.0f um2 (%.1f%%)" $area $window_area [expr {100 * $area / $window_area}]]
set rows {}
dict for {group count} $cells { lappend rows [list $group $count] }
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 29] {
  puts [format "  %6d cells  %s" [lindex $row 1] [lindex $row 0]]
}
