# ==============================================================================
# scan_order.tcl  Scan chains walked and ordered by clock leaf
# ==============================================================================

# Scan flops and their chains
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The flop whose scan input the net reaches, through buffers only, or the
# scan output port; repair may have buffered a chain link.
proc scan_link_end {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  if {$depth >= 8} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_link_end [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return {}
}

# The flops of one chain, from scan_in to scan_out
proc scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set end [scan_link_end $net 0]
    if {$end eq ""} { error "scan_order: chain $chain breaks after [llength $flops] flops" }
    lassign $end kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { error "scan_order: chain $chain ends on [$object getName]" }
      return $flops
    }
    if {[llength $flops] > 100000} { error "scan_order: chain $chain does not end" }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# Reorder
# Each chain keeps its flops, its first and its last flop. The flops between
# are grouped by clock leaf within each half of the chain and each window of
# height, the groups follow one another in the order of their mean place in
# the old chain, and each group keeps its old order.
proc scan_order_by_leaf {chains window} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shared 0
  set pairs 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_chain $chain]
    set count [llength $flops]
    if {$count < 4} continue
    set middle [lrange $flops 1 end-1]
    set groups [dict create]
    set index 0
    foreach inst $middle {
      set half [expr {$index < [llength $middle] / 2 ? 0 : 1}]
      set row [expr {int([lindex [$inst getLocation] 1] / ($window * $units))}]
      dict lappend groups [list $half [clock_net_name $inst] $row] [list $index $inst]
      incr index
    }
    set ranked {}
    dict for {key members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order [list [lindex $flops 0]]
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 1] { lappend order [lindex $member 1] }
    }
    lappend order [lindex $flops end]

    # Each scan input takes the previous flop's QN. Buffers that fed only
    # scan inputs are left without loads and removed.
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      set new [[$previous findITerm QN] getNet]
      if {$old ne $new} {
        $scan_in disconnect
        $scan_in connect $new
        scan_drop_idle_buffers $old
      }
      if {[clock_net_name $inst] eq [clock_net_name $previous]} { incr shared }
      incr pairs
      set previous $inst
    }
    set check [scan_chain $chain]
    if {[llength $check] != $count} {
      error "scan_order: chain $chain holds [llength $check] flops after the reorder, $count before"
    }
  }
  puts "scan_order: $shared of $pairs chain links within one clock leaf"
}

proc scan_drop_idle_buffers {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "" && $input ne "NULL"} { scan_drop_idle_buffers $input }
}

# Scan inputs whose chain predecessor sits on the same clock leaf, as timer
# objects, traced through buffers to the predecessor's QN
proc scan_clock_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]]
}

proc scan_shared_leaf_pins {} {
  set shared {}
  foreach pin [get_pins -hierarchical */SI] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set load $pin
    set launch ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction==output"]
      if {[llength $driver] != 1} break
      set driver_cell [get_cells -of_objects $driver]
      set master [get_property $driver_cell ref_name]
      if {[string match SDFH* $master]} { set launch $driver_cell; break }
      if {![string match BUF* $master]} break
      set load [get_pins -of_objects $driver_cell -filter "direction==input"]
    }
    if {$launch ne "" && [scan_clock_net $launch] eq [scan_clock_net $cell]} { lappend shared $pin }
  }
  return $shared
}
