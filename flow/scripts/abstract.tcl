# ==============================================================================
# abstract.tcl  Abstract LEF of the routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/settings.tcl
read_db $::env(FLOW_DIR)/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die starts at ([$die xMin], [$die yMin]), not at the origin"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ------------------------------------------------------------------------------
# Box arithmetic
# ------------------------------------------------------------------------------

# The box less the cut-outs, as slabs across the axis with fewer breakpoints,
# so that a column of pins along one edge costs one slab and not one per pin.
proc subtract {box cutouts} {
  lassign $box x0 y0 x1 y1
  set inside {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach cut $cutouts {
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} continue
    lappend inside $cut
    lappend xs [expr {max($cx0, $x0)}] [expr {min($cx1, $x1)}]
    lappend ys [expr {max($cy0, $y0)}] [expr {min($cy1, $y1)}]
  }
  if {![llength $inside]} {
    return [list $box]
  }

  # Slabs run along y by default; swap the axes when x has fewer breakpoints
  set swap [expr {[llength [lsort -unique -integer $xs]] < [llength [lsort -unique -integer $ys]]}]
  if {$swap} {
    set box [list $y0 $x0 $y1 $x1]
    set inside [lmap cut $inside { lassign $cut a b c d; list $b $a $d $c }]
    set ys $xs
  }
  lassign $box x0 y0 x1 y1
  set ys [lsort -unique -integer $ys]

  set pieces {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans {}
    foreach cut $inside {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy0 < $high && $cy1 > $low} {
        lappend spans [list $cx0 $cx1]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $x} {
        lappend pieces [list $x $low $from $high]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $x1} {
      lappend pieces [list $x $low $x1 $high]
    }
  }

  if {$swap} {
    set pieces [lmap piece $pieces { lassign $piece a b c d; list $b $a $d $c }]
  }
  return $pieces
}

# A pin's keep-out in the obstruction around it: the spacing to a shape of the
# obstruction's width across the layer's direction, and the wide spacing along
# it, which also clears the end-of-line rules.
proc keep_out {box layer across_width} {
  set across [$layer getSpacing $across_width 0]
  set along  [$layer getSpacing [expr {100 * [$layer getWidth]}] 0]
  lassign $box x0 y0 x1 y1
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list [expr {$x0 - $across}] [expr {$y0 - $along}] [expr {$x1 + $across}] [expr {$y1 + $along}]]
  }
  return [list [expr {$x0 - $along}] [expr {$y0 - $across}] [expr {$x1 + $along}] [expr {$y1 + $across}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_text {}
set pin_boxes [dict create]
set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach name $names {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  if {$use eq "SIGNAL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  set direction [$bterm getIoType]
  append pin_text "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pin_text "    PORT\n"
    set last ""
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne $last} {
        append pin_text "      LAYER [$layer getName] ;\n"
        set last [$layer getName]
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      append pin_text "        [rect $shape]\n"
      dict lappend pin_boxes [$layer getName] $shape
    }
    append pin_text "    END\n"
  }
  append pin_text "  END [$bterm getName]\n"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# M1 to M6 are the block's over the whole die, less the pins and their
# keep-outs, which are sized for a wide shape since the obstruction is one.
set reserved [$tech findLayer $reserved_layer]
set reserved_level [$reserved getRoutingLevel]
set obstructions [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $reserved_level} continue
  set cutouts {}
  if {[dict exists $pin_boxes [$layer getName]]} {
    foreach shape [dict get $pin_boxes [$layer getName]] {
      lappend cutouts [keep_out $shape $layer [$die xMax]]
    }
  }
  dict set obstructions [$layer getName] [subtract $die_box $cutouts]
}

# M7 is obstructed one wire wide on each track the block owns, and every
# third track, from the first, is left open for the chip. Single wires rather
# than merged bands, because a band wider than a wire would claim the wide
# spacing of 0.072 um against the chip's wire on the open track.
set tracks [[$block findTrackGrid $reserved] getGridX]
set half [expr {[$reserved getWidth] / 2}]
set cutouts {}
if {[dict exists $pin_boxes $reserved_layer]} {
  foreach shape [dict get $pin_boxes $reserved_layer] {
    lappend cutouts [keep_out $shape $reserved [$reserved getWidth]]
  }
}
set strips {}
set open_tracks 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {$index % $reserved_every == 0} {
    incr open_tracks
    continue
  }
  set x [lindex $tracks $index]
  lappend strips {*}[subtract [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]] $cutouts]
}
dict set obstructions $reserved_layer $strips

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set lef [open $::env(FLOW_VIEWS)/qru.lef w]
puts $lef "# qru.lef  Generated from the final database by flow/scripts/abstract.tcl (make views)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO qru"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN qru 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"
puts -nonewline $lef $pin_text
puts $lef "  OBS"
dict for {name pieces} $obstructions {
  puts $lef "    LAYER $name ;"
  foreach piece $pieces {
    puts $lef "      [rect $piece]"
  }
}
puts $lef "  END"
puts $lef "END qru"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

dict for {name pieces} $obstructions {
  puts "abstract: $name [llength $pieces] obstruction rectangles"
}
puts "abstract: [llength $names] pins, $open_tracks of [llength $tracks] $reserved_layer tracks left open"
