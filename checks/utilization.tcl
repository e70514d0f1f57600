# =============================================================================
# utilization.tcl  Core utilization and aspect of the routed design
# =============================================================================
#
# Usage: QRU_ODB=DATABASE openroad -no_init -exit checks/utilization.tcl
# The floorplan check of the flow holds the start figure of 53%, and this one
# measures the routed design. Fill, tap and decap cells are left out.

set aspect        1.5
set aspect_margin 0.01
# Routability bar: at 70% the cells fill about 63% of the core beside the macros, above the 0.60 placement density
set routable      0.70

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

if {![info exists ::env(QRU_ODB)]} {
  fail "QRU_ODB is not set"
}
set odb_file [file normalize $::env(QRU_ODB)]
if {![file isfile $odb_file]} {
  fail "no database $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb_file"
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  fail "the core area of $odb_file is empty"
}
set core_aspect [expr {$core_width / $core_height}]

# -----------------------------------------------------------------------------
# Cell and macro areas
# -----------------------------------------------------------------------------

set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
set taps       0
set decaps     0
set fillers    0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
  } elseif {[string match DECAP* $name]} {
    incr decaps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    incr fillers
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# Routed wires, to say which stage was measured
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s, core %.3f x %.3f um (%.1f um2), %d nets routed" \
  [file tail $odb_file] $core_width $core_height $core_area $routed]
puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, left out %d taps, %d decaps, %d fillers" \
  $cells $cell_area $macros $macro_area $taps $decaps $fillers]
puts [format "utilization %.1f%% (bar %.0f%%), core aspect %.4f (%.2f within %.0f%%)" \
  [expr {100 * $used}] [expr {100 * $routable}] $core_aspect $aspect [expr {100 * $aspect_margin}]]

set failed 0
if {$cells == 0 || $macros == 0} {
  puts "FAIL utilization: $cells standard cells and $macros macros found"
  set failed 1
}
if {$unplaced > 0} {
  puts "FAIL utilization: $unplaced instances not placed"
  set failed 1
}
if {abs($core_aspect / $aspect - 1) > $aspect_margin} {
  puts [format "FAIL utilization: core aspect %.4f is not %.2f" $core_aspect $aspect]
  set failed 1
}
if {$used > $routable} {
  puts [format "FAIL utilization: %.1f%% above the routability bar of %.0f%%" [expr {100 * $used}] [expr {100 * $routable}]]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS utilization"
