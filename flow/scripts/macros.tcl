# ==============================================================================
# macros.tcl  Memory macro placement from the data flow
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Roles by master, then by bank number
# ------------------------------------------------------------------------------

# The lower part of each macro's pin edge carries rd_out. R0 has the pins on
# the west edge with rd_out south, MY turns them east, MX moves rd_out north.
foreach inst [macro_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$master eq "fakeram7_64x256"} {
    set role colbuf
  } elseif {[regexp {[qr]bank(\d)} $name -> number]} {
    set role [string index [lindex [regexp -inline {[qr]bank} $name] 0] 0]$number
  } else {
    error "macros: no role for $name ($master)"
  }
  set banks($role) [list $name $width $height]
}
foreach role {q0 q1 q2 q3 r0 r1 colbuf} {
  if {![info exists banks($role)]} { error "macros: no macro for role $role" }
}

proc place {role x y orientation} {
  global banks
  lassign $banks($role) name width height
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macros: %-6s %-40s %-4s at (%.3f, %.3f)" $role $name $orientation $x $y]
}

lassign $banks(q0) - q_width q_height
lassign $banks(r0) - r_width r_height
lassign $banks(colbuf) - c_width c_height

# Placement snaps pins to the M4 tracks: keep north macros one pitch clear of the edge
set top [expr {$y1 - 0.048}]

# ------------------------------------------------------------------------------
# Source banks west, result banks east, staggered
# ------------------------------------------------------------------------------

# Q source banks, pins east; the north one stands a channel beyond the south one's pin edge
place q1 $x0 $y0 R180
place q0 [expr {$x0 + $q_width + $pin_channel}] [expr {$top - $q_height}] MY

# Q result banks, pins west
place q3 [expr {$x1 - $q_width}] $y0 MX
place q2 [expr {$x1 - 2 * $q_width - $pin_channel}] [expr {$top - $q_height}] R0

# R banks back to back at north centre, pins out
set middle [expr {($x0 + $x1) / 2}]
place r0 [expr {$middle - $r_width}] [expr {$top - $r_height}] R0
place r1 $middle [expr {$top - $r_height}] MY

# Column buffer south-west, pins east, clear of the source banks' channel, and
# east of the north source bank's channel where the core is too low for both
set colbuf_x [expr {$x0 + $q_width + $pin_channel}]
if {$y0 + $c_height + 2 * $macro_halo > $top - $q_height} {
  set colbuf_x [expr {$colbuf_x + $q_width + $pin_channel}]
}
place colbuf $colbuf_x $y0 MY

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channels in front of the pin edges
# ------------------------------------------------------------------------------

# Soft blockages keep logic out of the channels in front of pin edges, so that
# only buffers land there during repair.
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set depth [expr {round($min_channel * $dbu)}]
  if {$orientation in {MY R180}} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {min([$box xMax] + $depth, [$core xMax])}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {max([$box xMin] - $depth, [$core xMin])}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

save_stage 2_2_macros
