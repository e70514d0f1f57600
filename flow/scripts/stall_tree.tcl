# ==============================================================================
# stall_tree.tcl  Buffer trees of registers with loads across the block
# ==============================================================================

# Shape, in um
set tree_leaf_fanout    16
set tree_leaf_span      30.0
set tree_leaf_minimum   3
set tree_branch_fanout  6
set tree_max_edge       150.0

# Loads required earlier than this at SS, in ps, get a shallow tree. Of 0,
# 500, 600 and 700 ps, 500 left the stall net the most slack after repair.
set tree_critical       500.0

# Cells, sized for a stage effort of tree_gain
set tree_gain           5.0
set tree_buffers        {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                         BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_inverters      {INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx6_ASAP7_75t_L
                         INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}

# Scan-in pins stay on the register's own output
set tree_kept_pins      {SI}

# ------------------------------------------------------------------------------
# Cells and pins
# ------------------------------------------------------------------------------

proc tree_signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    if {[[$iterm getMTerm] getIoType] eq $direction} { return $iterm }
  }
  return NULL
}

proc tree_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc tree_pin_cap {master pin} {
  global tree_caps
  if {![info exists tree_caps($master/$pin)]} {
    set port [lindex [get_lib_pins -quiet $master/$pin] 0]
    set tree_caps($master/$pin) [expr {$port eq "" ? 1.0 : [get_property $port capacitance]}]
  }
  return $tree_caps($master/$pin)
}

# Buffers and single-input inverters, the repeaters that a tree replaces
proc tree_repeater_kind {inst} {
  if {[$inst isDoNotTouch]} { return "" }
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  if {[$cell is_buffer]} { return buffer }
  if {[$cell is_inverter]} { return inverter }
  return ""
}

# ------------------------------------------------------------------------------
# Loads behind the register
# ------------------------------------------------------------------------------

# Walks the output net through repeaters. Returns the repeaters and the loads,
# each load with its pin and whether it sees the register's output inverted.
proc tree_loads {net inverted} {
  global tree_kept_pins
  set repeaters {}
  set loads {}
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  if {[llength [$net getBTerms]]} {
    error "stall_tree: net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set kind [tree_repeater_kind $inst]
    if {$kind ne ""} {
      set output [tree_signal_pin $inst OUTPUT]
      lappend repeaters $inst
      set below [tree_loads [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
      lappend repeaters {*}[lindex $below 0]
      lappend loads {*}[lindex $below 1]
    } elseif {[lsearch -exact $tree_kept_pins [[$iterm getMTerm] getName]] < 0} {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $repeaters $loads]
}

# Required time at SS of a load pin, from the netlist before the tree
proc tree_required {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
  set required 1e30
  if {$pin eq ""} { return $required }
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    if {$slack < 1e29} {
      set required [expr {min($required, [get_property $pin arrival_max_$edge] + $slack)}]
    }
  }
  return $required
}

# ------------------------------------------------------------------------------
# Clustering by recursive bisection
# ------------------------------------------------------------------------------

# Nodes are lists that begin with x and y in um. A group is cut at its median
# across its longer side until it has at most limit nodes within a half
# perimeter of span.
proc tree_split {nodes limit span} {
  set xs [lsort -real [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $nodes]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $nodes]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set half [expr {$count / 2}]
  return [concat [tree_split [lrange $sorted 0 $half-1] $limit $span] \
                 [tree_split [lrange $sorted $half end] $limit $span]]
}

proc tree_centroid {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# Rectilinear spanning tree over the driver and its loads (Prim), in um
proc tree_wire {x y nodes} {
  set points [list [list $x $y]]
  foreach node $nodes { lappend points [lrange $node 0 1] }
  set count [llength $points]
  set distance [lrepeat $count 1e30]
  set joined [lrepeat $count 0]
  lset distance 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} { set best $i }
    }
    lset joined $best 1
    set length [expr {$length + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $joined $i]} { continue }
      lassign [lindex $points $i] px py
      set d [expr {abs($px - $bx) + abs($py - $by)}]
      if {$d < [lindex $distance $i]} { lset distance $i $d }
    }
  }
  return $length
}

# ------------------------------------------------------------------------------
# Tree of one register
# ------------------------------------------------------------------------------

# A load is {x y cap iterm}. A tree cell is {x y cap children inverting master
# wire name}, where cap is the input capacitance of its master and wire the
# estimated length of the net that it drives.
proc tree_is_cell {node} {
  return [expr {[llength $node] > 4}]
}

proc tree_cell {children inverting} {
  return [list {*}[tree_centroid $children] 0.0 $children $inverting "" 0.0 ""]
}

# A child further than tree_max_edge from its driver gets evenly spaced
# buffers on the straight line between them. At a spacing of 60 um the stall
# tree's extra stages cost more than the wire that they split.
proc tree_repeat {cell} {
  global tree_max_edge
  lassign $cell x y cap children
  set repeated {}
  foreach child $children {
    if {![tree_is_cell $child]} {
      lappend repeated $child
      continue
    }
    set child [tree_repeat $child]
    lassign $child cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set steps [expr {int(ceil($distance / $tree_max_edge))}]
    for {set step 1} {$step < $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set child [list [expr {$cx + ($x - $cx) * $fraction}] [expr {$cy + ($y - $cy) * $fraction}] 0.0 \
        [list $child] 0 "" 0.0 ""]
    }
    lappend repeated $child
  }
  lset cell 3 $repeated
  return $cell
}

# From the loads up, each cell gets the smallest master whose input
# capacitance times the gain covers its pins and wire.
proc tree_size {cell} {
  global tree_buffers tree_inverters tree_gain tree_wire_cap
  lassign $cell x y cap children inverting
  set children [lmap child $children {expr {[tree_is_cell $child] ? [tree_size $child] : $child}}]
  set wire [tree_wire $x $y $children]
  set load [expr {$wire * $tree_wire_cap}]
  foreach child $children { set load [expr {$load + [lindex $child 2]}] }
  set ladder [expr {$inverting ? $tree_inverters : $tree_buffers}]
  set master [lindex $ladder end]
  foreach candidate $ladder {
    if {[tree_pin_cap $candidate A] * $tree_gain >= $load} {
      set master $candidate
      break
    }
  }
  return [list $x $y [tree_pin_cap $master A] $children $inverting $master $wire ""]
}

# Names a cell by its depth below the register and its place at that depth
proc tree_label {cell depth prefix} {
  set index [incr ::tree_counters($depth)]
  set children [lmap child [lindex $cell 3] {
    expr {[tree_is_cell $child] ? [tree_label $child [expr {$depth + 1}] $prefix] : $child}
  }]
  lset cell 3 $children
  lset cell 7 ${prefix}_${depth}_$index
  return $cell
}

proc tree_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $dbu) - [$master getHeight] / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Creates the cell and its net and hangs its children on it. Returns the input pin.
proc tree_build {cell} {
  set block [ord::get_db_block]
  lassign $cell x y cap children inverting master wire name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  tree_property String $inst tree_master $master
  tree_place $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  [tree_signal_pin $inst OUTPUT] connect $net
  foreach child $children {
    if {[tree_is_cell $child]} {
      set iterm [tree_build $child]
    } else {
      set iterm [lindex $child 3]
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [tree_signal_pin $inst INPUT]
}

proc tree_name {register} {
  set name [string map {\\ ""} [$register getName]]
  regsub {\$_.*$} $name "" name
  regsub -all {[^A-Za-z0-9_.]+} $name _ name
  return [string trimright $name _]_tree
}

# Last level: one cell a cluster for each polarity in it. A cluster of fewer
# than tree_leaf_minimum loads that need no inverter hangs on the level above,
# since a buffer for one or two pins costs more than the short wire to them.
proc tree_leaf_cells {nodes} {
  global tree_leaf_fanout tree_leaf_span tree_leaf_minimum
  set cells {}
  foreach group [tree_split $nodes $tree_leaf_fanout $tree_leaf_span] {
    foreach inverting {0 1} {
      set children [lmap child [lsearch -all -inline -index 4 $group $inverting] {lrange $child 0 3}]
      if {!$inverting && [llength $children] < $tree_leaf_minimum} {
        lappend cells {*}$children
      } elseif {[llength $children]} {
        lappend cells [tree_cell $children $inverting]
      }
    }
  }
  return $cells
}

# Upper levels until at most limit cells are left, grouped by count alone so
# that every level is smaller than the one below
proc tree_levels {cells limit} {
  global tree_branch_fanout
  while {[llength $cells] > $limit} {
    set cells [lmap group [tree_split $cells $tree_branch_fanout 1e9] {tree_cell $group 0}]
  }
  return $cells
}

# The repeaters behind one register give way to a tree: loads clustered by
# place, a cell at the centre of each cluster for each polarity, clusters
# grouped again up to one root cell, and the register next to the root.
proc stall_tree {cell} {
  global tree_branch_fanout tree_critical
  set register [sta::sta_to_db_inst $cell]
  set root_net [[tree_signal_pin $register OUTPUT] getNet]
  lassign [tree_loads $root_net 0] repeaters loads
  if {[llength $loads] == 0} {
    return
  }

  # Loads that need the value earlier than tree_critical get a shallow tree
  # of their own beside the root, the others the full depth
  set critical {}
  set normal {}
  foreach load $loads {
    lassign $load iterm inverted
    set master [[[$iterm getInst] getMaster] getName]
    set node [list {*}[tree_pin_xy $iterm] [tree_pin_cap $master [[$iterm getMTerm] getName]] $iterm $inverted]
    if {[tree_required $iterm] < $tree_critical} {
      lappend critical $node
    } else {
      lappend normal $node
    }
  }

  # Old repeaters out
  foreach inst $repeaters {
    set net [[tree_signal_pin $inst OUTPUT] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
  }

  set top {}
  if {[llength $normal]} {
    set top [tree_levels [tree_leaf_cells $normal] 1]
  }
  if {[llength $critical]} {
    set top [concat $top [tree_levels [tree_leaf_cells $critical] [expr {$tree_branch_fanout - [llength $top]}]]]
  }
  set root [lindex $top 0]
  if {[llength $top] > 1 || ![tree_is_cell $root]} {
    set root [tree_cell $top 0]
  }

  set prefix [tree_name $register]
  array unset ::tree_counters
  set root [tree_label [tree_size [tree_repeat $root]] 1 $prefix]

  # The register moves next to the root
  lassign $root x y
  tree_place $register $x $y
  [tree_build $root] connect $root_net

  # Kept on the register, so that a later stage can report the tree
  tree_property String $register tree_prefix $prefix
  foreach {name value} [list loads [llength $loads] inverted [llength [lsearch -all -index 1 $loads 1]] \
      critical [llength $critical] replaced [llength $repeaters] cells [tree_count $root]] {
    tree_property Int $register tree_$name $value
  }
}

proc tree_property {type object name value} {
  set property [odb::db${type}Property_find $object $name]
  if {$property eq "NULL"} {
    odb::db${type}Property_create $object $name $value
  } else {
    $property setValue $value
  }
}

proc tree_count {cell} {
  set count 1
  foreach child [lindex $cell 3] {
    if {[tree_is_cell $child]} { incr count [tree_count $child] }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

# Registers are found by an STA pattern on the flat names
proc stall_trees {patterns} {
  global tree_wire_cap
  # F/m to fF/um
  set tree_wire_cap [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e9}]
  set registers [all_registers -cells]
  foreach pattern $patterns {
    set found 0
    foreach cell [get_cells -quiet $pattern] {
      if {[lsearch -exact $registers $cell] < 0} { continue }
      stall_tree $cell
      incr found
    }
    if {$found == 0} { error "stall_tree: no register matches $pattern" }
  }
}

# Registers that carry a tree
proc stall_tree_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst tree_prefix] ne "NULL"} { lappend registers $inst }
  }
  return $registers
}

# The tree as it stands in the database, so that the work of later repair
# shows: cells by depth below the register with their fanout, the spanning
# tree length of the nets they drive and their masters, repeaters that repair
# put on the tree, and cells that it resized or removed.
proc tree_walk {net depth prefix statistics leaves} {
  upvar $statistics levels
  upvar $leaves ends
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set own [string equal -length [string length $prefix] $prefix [$inst getName]]
    if {!$own && [tree_repeater_kind $inst] eq ""} {
      lappend ends "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      continue
    }
    set output [tree_signal_pin $inst OUTPUT]
    set pins [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? [tree_pin_xy $load] : [continue]}}]
    lassign [tree_pin_xy $output] x y
    dict lappend levels $depth [list [llength $pins] [tree_wire $x $y $pins] \
      [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] [expr {!$own}]]
    tree_walk [$output getNet] [expr {$depth + 1}] $prefix levels ends
  }
}

proc tree_added {levels} {
  set added 0
  dict for {depth cells} $levels {
    foreach cell $cells { incr added [lindex $cell 3] }
  }
  return $added
}

proc stall_tree_report {file} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [stall_tree_registers] {
    set register [$inst getName]
    set prefix [[odb::dbStringProperty_find $inst tree_prefix] getValue]
    foreach name {loads inverted critical replaced cells} {
      set count($name) [[odb::dbIntProperty_find $inst tree_$name] getValue]
    }
    set cell [get_cells [string map {\\ {}} $register]]
    set paths [find_timing_paths -from $cell -path_delay max -corner slow]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]

    set resized 0
    set kept 0
    foreach tree_cell [get_cells -quiet "${prefix}_*"] {
      set tree_inst [sta::sta_to_db_inst $tree_cell]
      set built [odb::dbStringProperty_find $tree_inst tree_master]
      if {$built eq "NULL"} { continue }
      incr kept
      if {[[$tree_inst getMaster] getName] ne [$built getValue]} { incr resized }
    }

    # Latency: the latest arrival at SS at a load, scan-in pins aside
    set levels {}
    set leaves {}
    tree_walk [[tree_signal_pin $inst OUTPUT] getNet] 1 $prefix levels leaves
    set latency 0.0
    foreach pin [get_pins -quiet $leaves] {
      if {[get_property $pin lib_pin_name] in $::tree_kept_pins} { continue }
      set latency [expr {max($latency, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    lassign [tree_pin_xy [tree_signal_pin $inst OUTPUT]] x y
    lappend lines [format "stall_tree: %s at (%.1f, %.1f) um, %d loads (%d inverted, %d critical), %d repeaters replaced" \
      $register $x $y $count(loads) $count(inverted) $count(critical) $count(replaced)]
    lappend lines [format "  %d cells built, %d resized and %d removed since, latency %.1f ps, worst slack %.1f ps at SS" \
      $count(cells) $resized [expr {$count(cells) - $kept}] $latency $slack]
    puts [format "stall_tree: %-36s %4d loads, %3d cells, depth %d, %d added, %d resized, %d removed, latency %5.1f ps, slack %6.1f ps" \
      [string map {\\ {}} $register] $count(loads) $count(cells) [dict size $levels] [tree_added $levels] $resized \
      [expr {$count(cells) - $kept}] $latency $slack]
    set total 0.0
    dict for {depth cells} $levels {
      set fanouts [lsort -integer [lmap cell $cells {lindex $cell 0}]]
      set wire 0.0
      set foreign 0
      set masters {}
      foreach cell $cells {
        set wire [expr {$wire + [lindex $cell 1]}]
        incr foreign [lindex $cell 3]
        dict incr masters [lindex $cell 2]
      }
      set total [expr {$total + $wire}]
      lappend lines [format "  depth %d: %3d cells (%d added by repair), fanout %d to %d, wire %6.1f um, %s" \
        $depth [llength $cells] $foreign [lindex $fanouts 0] [lindex $fanouts end] $wire [lsort -stride 2 $masters]]
    }
    lappend lines [format "  wire %.1f um in all" $total]
  }
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
