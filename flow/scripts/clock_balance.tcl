# ==============================================================================
# clock_balance.tcl  Clock branches, trunk and branch balancing
# ==============================================================================

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc timing_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc timing_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [timing_pin $iterm]
  }
  return $pins
}

proc location_um {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc centroid_um {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [location_um $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Register and macro clock pins below a load of the clock network
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_register $inst]} {
    return [list $iterm]
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks {*}[sinks_below $load]
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Branch roots and the trunk
# ------------------------------------------------------------------------------

# A clock buffer that takes the given loads off their net. The tool may add
# a number to the names, so the new buffer is found as the loads' driver.
proc clock_branch {name cell loads x y} {
  insert_buffer -buffer_cell $cell -load_pins [timing_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  return [driver_of [[lindex $loads 0] getNet]]
}

# Loads split in two at the median across their wider spread, and again,
# until no part holds more than the given fanout
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [location_um $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [location_um $load] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $fanout] [split_loads [lrange $sorted $half end] $fanout]]
}

# H-tree over a box: a buffer at the box's centre takes the loads inside it,
# and each half of the box, split across its longer side, repeats that down
# to the given depth. Halves without loads get no buffer. Where the last
# buffer would drive more than the given fanout, it drives one more buffer
# for each group of loads instead, at the group's centre.
proc clock_h_tree {name loads box depth fanout} {
  global clock_buffer
  lassign $box x0 y0 x1 y1
  set inst [clock_branch $name $clock_buffer $loads [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$depth == 0} {
    set groups [split_loads $loads $fanout]
    if {[llength $groups] == 1} {
      return [list $inst]
    }
    set taps {}
    foreach group $groups index [lsearch -all $groups *] {
      lappend taps [clock_branch ${name}_$index $clock_buffer $group {*}[centroid_um $group]]
    }
    return $taps
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 0
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 1
  }
  set lower {}
  set upper {}
  foreach load $loads {
    if {[lindex [location_um $load] $axis] < $middle} {
      lappend lower $load
    } else {
      lappend upper $load
    }
  }
  set taps {}
  foreach half $halves part [list $lower $upper] index {0 1} {
    if {[llength $part]} {
      lappend taps {*}[clock_h_tree ${name}_$index $part $half [expr {$depth - 1}] $fanout]
    }
  }
  return $taps
}

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# Buffers below a branch root whose loads are registers only
proc leaf_buffers {iterm} {
  set net [output_net [$iterm getInst]]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  set leaves {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend loads $load
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_buffers $load]
    }
  }
  if {[llength $loads] && [llength $leaves] == 0 && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    return [list [$iterm getInst]]
  }
  return $leaves
}

# Loads split in two at the median across their wider spread, and again,
# until no part spans more than the given width and height together
proc split_span {loads span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [location_um $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [location_um $load] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_span [lrange $sorted 0 $half-1] $span] [split_span [lrange $sorted $half end] $span]]
}

# A leaf buffer moved to the centre of its registers
proc centre_leaf {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set registers {}
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal] && [is_register [$load getInst]]} {
      lappend registers $load
    }
  }
  lassign [centroid_um $registers] x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  return $registers
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# A group is a root pin (a clock gate, a branch buffer, an SRAM's buffer or a
# leaf buffer) with the register and macro clock pins below it, and its
# midpoint is the middle of their earliest and latest late arrival at the
# slow corner. In a set of groups, each group that is early against the
# latest one by more than half a pad step gets pad buffers ahead of its root,
# as many as the step fits in the gap.
proc group_midpoint {pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {($low + $high) / 2.0}] $low $high]
}

# The pad step is measured on the pads placed so far. A set's target is
# fixed at its first round, so that an overshoot does not raise it.
proc pad_step {pad_cell guess} {
  global clock_pad_insts
  set total 0.0
  set count 0
  foreach inst $clock_pad_insts {
    if {[[$inst getMaster] getName] ne $pad_cell} continue
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set total [expr {$total + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : $guess}]
}

proc pad_groups {label sets pad_cell pad_step} {
  global clock_pads clock_pad_insts clock_targets
  set step [pad_step $pad_cell $pad_step]
  set low 1e30
  set high -1e30
  set added 0
  foreach groups $sets {
    set middles {}
    set target -1e30
    dict for {root pins} $groups {
      lassign [group_midpoint $pins] middle early late
      dict set middles $root $middle
      set target [expr {max($target, $middle)}]
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
    set key [lindex [dict keys $groups] 0]
    if {![info exists clock_targets($key)]} {
      set clock_targets($key) $target
    }
    dict for {root middle} $middles {
      set count [expr {int(floor(($clock_targets($key) - $middle) / $step + 0.5))}]
      lassign [location_um $root] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $pad_cell -load_pins [timing_pin $root] -location [list $x $y] \
          -buffer_name clock_pad_$clock_pads -net_name clock_pad_${clock_pads}_net
        lappend clock_pad_insts [driver_of [$root getNet]]
        incr clock_pads
        incr added
      }
    }
  }
  puts [format "clock_balance: %s, registers and macros %.1f to %.1f ps before, pad step %.1f ps, %d pads added" \
    $label $low $high $step $added]
  return $added
}

# Pads shared by a tap's branches: each tap gets, ahead of its input, the
# pads that its latest branch needs, so that no branch below it overshoots
proc pad_taps {taps branches pad_cell pad_step} {
  global clock_pads clock_pad_insts
  set target -1e30
  dict for {root pins} $branches {
    dict set middles $root [lindex [group_midpoint $pins] 0]
    set target [expr {max($target, [dict get $middles $root])}]
  }
  set added 0
  foreach tap $taps {
    set latest -1e30
    foreach load [[output_net $tap] getITerms] {
      if {[dict exists $middles $load]} {
        set latest [expr {max($latest, [dict get $middles $load])}]
      }
    }
    set count [expr {int(floor(($target - $latest) / $pad_step))}]
    set input [input_iterm $tap]
    lassign [location_um $input] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $pad_cell -load_pins [timing_pin $input] -location [list $x $y] \
        -buffer_name clock_pad_$clock_pads -net_name clock_pad_${clock_pads}_net
      lappend clock_pad_insts [driver_of [$input getNet]]
      incr clock_pads
      incr added
    }
  }
  puts [format "clock_balance: taps, latest branch midpoint %.1f ps, %d pads added" $target $added]
}
