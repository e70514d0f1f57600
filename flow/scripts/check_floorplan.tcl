# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ==============================================================================

set flow_root $::env(FLOW_ROOT)
set flow_dir  $::env(FLOW_DIR)
source $flow_root/flow/scripts/settings.tcl
read_db $::env(FLOW_CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set violations {}

proc fail {message} {
  global violations
  lappend violations $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

expect {$utilization == 0.53}                    "utilization setting 0.53 ($utilization)"
expect {$aspect == 1.5}                          "aspect setting 3:2 ($aspect)"
expect {$max_layer eq "M7" && $min_layer eq "M2"} "routing layers M2 to M7 ($min_layer to $max_layer)"
expect {$reserved_layer eq "M7" && $reserved_every == 3} "every third $reserved_layer track reserved"
expect {$scan_chains == 8}                       "eight scan chains ($scan_chains)"
expect {$threads in {4 8}}                       "thread count pinned ($threads)"
expect {$min_channel >= 10.0 && $pin_channel >= $min_channel} "pin channels of 10 um at least ($pin_channel)"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set fixed_width $core_width
set fixed_height $core_height
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
expect {abs($core_width - $fixed_width) < 0.001 && abs($core_height - $fixed_height) < 0.001} \
  [format "core %.3f x %.3f um, the fixed outline %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]
set die [$block getDieArea]
expect {abs([um [$die dx]] - 261.900) < 0.001 && abs([um [$die dy]] - 175.500) < 0.001} \
  [format "die %.3f x %.3f um, the fixed outline 261.900 x 175.500 um" [um [$die dx]] [um [$die dy]]]

set cell_area 0.0
set macro_area 0.0
set slvt 0
set logic 0
set plain_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$inst isPlaced]} { incr unplaced }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} { lappend plain_flops [$inst getName] }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {$unplaced == 0} "every cell placed ($unplaced unplaced)"
expect {$used <= 0.75} [format "utilization %.1f%% with taps and macros (at most 75%%)" [expr {100 * $used}]]

set record $flow_dir/floorplan.txt
if {[file exists $record]} {
  set channel [open $record]
  array set synthesized [read $channel]
  close $channel
  set synth_used [expr {($synthesized(cell_area) + $synthesized(macro_area)) / ($core_width * $core_height)}]
  expect {$synth_used <= 0.60} \
    [format "synthesized cells and macros fill %.1f%% of the fixed core (%.0f um2; at most 60%%)" \
      [expr {100 * $synth_used}] [expr {$synthesized(cell_area) + $synthesized(macro_area)}]]
} else {
  fail "no synthesized area record $record"
}
expect {$slvt <= $slvt_limit * $logic} [format "SLVT cells %d of %d (%.1f%%, at most 28%%)" $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set expected {q0 MY q1 R180 q2 R0 q3 MX r0 R0 r1 MY colbuf MY}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  if {$master eq "fakeram7_64x256"} {
    set role colbuf
  } elseif {[regexp {([qr])bank(\d)} [$inst getName] -> kind number]} {
    set role $kind$number
  } else {
    fail "macro [$inst getName] has no role"
    continue
  }
  set box($role) [$inst getBBox]
  set name($role) [$inst getName]
  expect {[$inst getOrient] eq [dict get $expected $role]} "$role orientation [$inst getOrient] (pins toward the lanes)"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$role fixed ([$inst getPlacementStatus])"
  set b $box($role)
  expect {[$b xMin] >= [$core xMin] && [$b xMax] <= [$core xMax] && [$b yMin] >= [$core yMin] && [$b yMax] <= [$core yMax]} "$role inside the core"
}
foreach role {q0 q1 q2 q3 r0 r1 colbuf} {
  if {![info exists box($role)]} { fail "no macro for $role" }
}

# Legality: on the manufacturing grid and clear of each other
set grid [$tech getManufacturingGrid]
set roles [lsort [array names box]]
set off_grid {}
set overlaps {}
foreach role $roles {
  set b $box($role)
  if {[$b xMin] % $grid || [$b yMin] % $grid} { lappend off_grid $role }
  foreach other [lrange $roles [expr {[lsearch $roles $role] + 1}] end] {
    set o $box($other)
    if {[$b xMin] < [$o xMax] && [$o xMin] < [$b xMax] && [$b yMin] < [$o yMax] && [$o yMin] < [$b yMax]} {
      lappend overlaps "$role/$other"
    }
  }
}
expect {[llength $off_grid] == 0} "macros on the [um $grid] um grid $off_grid"
expect {[llength $overlaps] == 0} "macros clear of each other $overlaps"

if {[llength $violations] == 0 || [array size box] == 7} {
  set edge [expr {round(1.0 * $dbu)}]
  set channel [expr {round($min_channel * $dbu)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  expect {[$box(q1) xMin] - [$core xMin] < $edge && [$box(q1) yMin] - [$core yMin] < $edge} "q1 flush south-west"
  expect {[$core xMax] - [$box(q3) xMax] < $edge && [$box(q3) yMin] - [$core yMin] < $edge} "q3 flush south-east"
  expect {[$core yMax] - [$box(q0) yMax] < $edge && [$core yMax] - [$box(q2) yMax] < $edge} "q0 and q2 flush north"
  expect {[$box(q0) xMin] - [$box(q1) xMax] >= $channel} [format "q0 staggered %.1f um beyond q1's pin edge" [um [expr {[$box(q0) xMin] - [$box(q1) xMax]}]]]
  expect {[$box(q3) xMin] - [$box(q2) xMax] >= $channel} [format "q2 staggered %.1f um before q3's pin edge" [um [expr {[$box(q3) xMin] - [$box(q2) xMax]}]]]
  expect {[$box(q0) xMax] < $middle && [$box(q1) xMax] < $middle} "source banks west"
  expect {[$box(q2) xMin] > $middle && [$box(q3) xMin] > $middle} "result banks east"
  expect {[$box(r0) xMax] == [$box(r1) xMin] && abs([$box(r0) xMax] - $middle) < 5 * $dbu} "R banks back to back at the centre"
  expect {[$core yMax] - [$box(r0) yMax] < $edge && [$core yMax] - [$box(r1) yMax] < $edge} "R banks flush north"
  expect {[$box(colbuf) xMax] < $middle && [$box(colbuf) yMin] - [$core yMin] < $edge} "column buffer south-west"
  expect {[$box(colbuf) xMin] - [$box(q1) xMax] >= $channel} "column buffer clear of q1's pin channel"

  # Halos and channels: no cell in a halo, only buffers in front of a pin edge.
  # Global placement leaves cells in the halos until legalization.
  set legalized [expr {![string match *global_place* [file tail $::env(FLOW_CHECK_ODB)]]}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach role [array names box] {
    set b $box($role)
    set pins_east [expr {[dict get $expected $role] in {MY R180}}]
    set halo_hits 0
    set channel_hits {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set c [$inst getBBox]
      if {[$c xMax] <= [$b xMin] - $halo - $channel || [$c xMin] >= [$b xMax] + $halo + $channel} continue
      if {[$c yMax] <= [$b yMin] - $halo || [$c yMin] >= [$b yMax] + $halo} continue
      if {[$c xMax] > [$b xMin] - $halo && [$c xMin] < [$b xMax] + $halo} {
        incr halo_hits
      } elseif {($pins_east && [$c xMin] < [$b xMax] + $channel && [$c xMin] >= [$b xMax]) ||
                (!$pins_east && [$c xMax] > [$b xMin] - $channel && [$c xMax] <= [$b xMin])} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|TAPCELL)} $master]} { lappend channel_hits [$inst getName] }
      }
    }
    if {$legalized} {
      expect {$halo_hits == 0} "$role halo clear ($halo_hits cells)"
    }
    expect {[llength $channel_hits] <= 0.02 * $logic} "$role pin channel holds [llength $channel_hits] logic cells"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set south_low  [expr {([$die xMin] + [$die xMax]) / 2 - $south_span * $dbu / 2}]
set south_high [expr {([$die xMin] + [$die xMax]) / 2 + $south_span * $dbu / 2}]
set wrong {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend wrong "$port unplaced"; continue }
  set b [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  set layer [[$b getTechLayer] getName]
  if {$layer ni [list $pin_layer_h $pin_layer_v]} { lappend wrong "$port on $layer" }
  if {[string match s_axis_* $port]} {
    if {[$b xMin] != [$die xMin]} { lappend wrong "$port off the west edge" }
    if {[info exists box(q1)] && $y < [$box(q1) yMax]} { lappend wrong "$port below the top of q1" }
  } elseif {[string match m_axis_* $port]} {
    if {[$b xMax] != [$die xMax]} { lappend wrong "$port off the east edge" }
    if {[info exists box(q3)] && $y < [$box(q3) yMax]} { lappend wrong "$port below the top of q3" }
  } else {
    if {[$b yMin] != [$die yMin] || $x < $south_low || $x > $south_high} { lappend wrong "$port off the south centre" }
  }
}
expect {[llength $wrong] == 0} "ports on their edges [lrange $wrong 0 5]"

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

set layer  [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set width  [$layer getWidth]
set spacing [$layer getSpacing]
set covered {}
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  if {[[$b getTechLayer] getName] ne $reserved_layer} continue
  if {[$b getDX] == $width && [$b yMin] <= [$die yMin] && [$b yMax] >= [$die yMax]} {
    dict set covered [expr {([$b xMin] + [$b xMax]) / 2}] 1
  }
}
set missing 0
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  set x [lindex $tracks $index]
  lappend reserved $x
  if {![dict exists $covered $x]} { incr missing }
}
expect {$missing == 0 && [dict size $covered] == [llength $reserved]} \
  "[llength $reserved] reserved $reserved_layer tracks obstructed from x = [um [lindex $tracks 0]] um ($missing missing, [dict size $covered] obstructions)"

# Shapes of the block on the reserved tracks: supply straps and signal wires
set hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {[$b isVia] || [[$b getTechLayer] getName] ne $reserved_layer} continue
      set index [expr {int(floor(([$b xMin] - [lindex $reserved 0] - $width / 2 - $spacing) / double($reserved_every * ([lindex $tracks 1] - [lindex $tracks 0]))))}]
      foreach x [lrange $reserved [expr {max($index, 0)}] [expr {$index + 2}]] {
        if {[$b xMin] < $x + $width / 2 + $spacing && [$b xMax] > $x - $width / 2 - $spacing} { incr hits }
      }
    }
  }
}
expect {$hits == 0} "no supply strap within spacing of a reserved track ($hits)"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance on a net of its kind, and each supply net
# with its block pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
expect {[llength $loose] == 0} "supply pins connected ([llength $loose] loose [lrange $loose 0 3])"
foreach kind {POWER GROUND} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq $kind} { lappend nets $net }
  }
  expect {[llength $nets] == 1} "one [string tolower $kind] net ([llength $nets])"
  foreach net $nets {
    set pins 0
    foreach bterm [$net getBTerms] { incr pins [llength [$bterm getBPins]] }
    expect {$pins > 0 && [llength [$net getSWires]] > 0} "[$net getName] has grid wires and $pins block pins"
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

expect {[llength $plain_flops] == 0} "every flop a scan flop ([llength $plain_flops] left)"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
# Repair may put buffers on a chain: follow them to the next SI or port
proc chain_next {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] && [llength $found] == 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found flop $inst; break }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_next $net] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set ends [expr {$kind eq "port" && $object eq "scan_out\[$chain\]"}]
      break
    }
  }
  expect {$ends} "chain $chain ends on scan_out\[$chain\] after $length flops"
  lappend lengths $length
  incr seen $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
expect {$seen == $scan_flops} "chains hold all $scan_flops scan flops ($seen)"
expect {$longest - $shortest <= 1} "chains balanced ($shortest to $longest)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $violations]} {
  puts "check_floorplan: [llength $violations] violations"
  exit 1
}
puts "check_floorplan: clean"
