# ==============================================================================
# cts.tcl  Clock tree, port budgets on the tree, setup and hold repair
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_4_detail_place
load_constraints

set block [ord::get_db_block]
source $::env(FLOW_ROOT)/flow/scripts/clock_balance.tcl

# ------------------------------------------------------------------------------
# Sinks on the clock port's net
# ------------------------------------------------------------------------------

set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set gates {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[is_register $inst]} {
    set free($iterm) 1
  }
}
puts "cts: [array size free] free registers, [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins"

# ------------------------------------------------------------------------------
# Port register branches
# ------------------------------------------------------------------------------

# The free registers on a timing path from or to a port of the west (s_axis)
# and east (m_axis) edges each get a branch of their own, so that they can be
# held to the mean arrival that the port budgets count from. The registers
# behind the egress output gate stay on that gate's branch.
set die [$block getDieArea]
foreach edge {west east} {
  set port_registers($edge) {}
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] eq [get_full_name $clock_port]} continue
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
    set edge west
    set distance [expr {[$box xMin] - [$die xMin]}]
  } else {
    set edge east
    set distance [expr {[$die xMax] - [$box xMax]}]
  }
  if {$distance > min([$box yMin] - [$die yMin], [$die yMax] - [$box yMax])} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set iterm [[$db_pin getInst] findITerm CLK]
    if {$iterm ne "NULL" && [info exists free($iterm)]} {
      lappend port_registers($edge) $iterm
      unset free($iterm)
    }
  }
}

set branch_nets {}
foreach edge {west east} {
  if {[llength $port_registers($edge)] == 0} continue
  set inst [clock_branch clock_${edge}_ports $clock_branch_buffer $port_registers($edge) {*}[centroid_um $port_registers($edge)]]
  lappend branch_nets [[output_net $inst] getName]
  puts "cts: [llength $port_registers($edge)] $edge port registers on [$inst getName]"
}

# ------------------------------------------------------------------------------
# Free register branches
# ------------------------------------------------------------------------------

# The other free registers are split by a grid of squares about
# clock_branch_size wide, one branch to a square.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
  [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $clock_branch_size))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $clock_branch_size))}]
foreach iterm [array names free] {
  lassign [location_um $iterm] x y
  set column [expr {min($columns - 1, int(($x - $core_x0) * $columns / ($core_x1 - $core_x0)))}]
  set row [expr {min($rows - 1, int(($y - $core_y0) * $rows / ($core_y1 - $core_y0)))}]
  lappend square($column,$row) $iterm
}
foreach key [lsort [array names square]] {
  lassign [split $key ,] column row
  set inst [clock_branch clock_free_${column}_$row $clock_branch_buffer $square($key) {*}[centroid_um $square($key)]]
  lappend branch_nets [[output_net $inst] getName]
}
puts "cts: [array size square] free register branches on a $columns by $rows grid"

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own just outside the macro's halo,
# on the side of its pin, and is balanced as a branch of one register.
set sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set outline [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  set halo [expr {$macro_halo + 1.0}]
  if {$x - [$outline xMin] / double($units) < [$outline xMax] / double($units) - $x} {
    set x [expr {[$outline xMin] / double($units) - $halo}]
  } else {
    set x [expr {[$outline xMax] / double($units) + $halo}]
  }
  lappend sram_buffers [clock_branch clock_sram_[llength $sram_buffers] $clock_buffer [list $iterm] $x $y]
}

# ------------------------------------------------------------------------------
# Trees inside the branches
# ------------------------------------------------------------------------------

# The tree builder works on the branch nets and the gated nets only. It
# passes over a net that a buffer of its own list drives, so branch roots
# are of another size, and it reads the names in its list as they stand in
# the database. It moves each clock gate to the centre of its registers, so
# the trunk is built afterwards.
foreach iterm $gates {
  lappend branch_nets [[output_net [$iterm getInst]] getName]
}
clock_tree_synthesis -clk_nets [join $branch_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# One buffer beside the clock port drives an H-tree from the core's centre,
# whose taps take the branch roots: clock gates, branch buffers and SRAM
# buffers. Where the lane array packs 76 gates into one square of the
# H-tree, its tap drives a buffer for each group of gates, since one tap for
# all of them clocked their registers 300 ps after the rest.
set roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend roots $iterm }
}
set port_box [[$block findBTerm [get_full_name $clock_port]] getBBox]
clock_branch clock_root $clock_buffer $roots [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] [expr {$core_y0 + 1.0}]
set taps [clock_h_tree clock_trunk $roots $core_box $clock_trunk_depth $clock_tap_fanout]
foreach tap $taps {
  puts "cts: [$tap getName] takes [expr {[llength [[output_net $tap] getITerms]] - 1}] branch roots"
}
repair_clock_nets

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# The tree builder places the leaf buffers of a gated net on its H-tree, up
# to 47 um from their registers, which gave 154 ps of clock slew. Each leaf
# buffer is moved to the centre of its registers. Where the registers of one
# leaf lie far apart (the egress pipeline gate's span 166 um), the leaf
# drives one more buffer for each group of them.
set leaves 0
set splits 0
foreach root $roots {
  foreach inst [leaf_buffers $root] {
    set registers [centre_leaf $inst]
    incr leaves
    set groups [split_span $registers $clock_leaf_span]
    if {[llength $groups] == 1} continue
    foreach group $groups {
      clock_branch clock_leaf_$splits $clock_buffer $group {*}[centroid_um $group]
      incr splits
    }
  }
}
puts "cts: $leaves leaf buffers moved to their registers, $splits buffers added below wide leaves"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Leaves are balanced inside each branch first, where the tree builder left
# up to 51 ps between them, and then the branches against each other, first
# by pads that a tap's branches share and then by pads of their own. The
# timer updates the parasitics of the nets that each pad changes.
set clock_pads 0
set clock_pad_insts {}
set leaf_sets {}
set branches [dict create]
foreach root $roots {
  set leaves [dict create]
  foreach inst [leaf_buffers $root] {
    dict set leaves [input_iterm $inst] [timing_pins [sinks_below [input_iterm $inst]]]
  }
  if {[dict size $leaves] > 1} {
    lappend leaf_sets $leaves
  }
  dict set branches $root [timing_pins [sinks_below $root]]
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  if {[pad_groups "leaves, round $round" $leaf_sets $clock_pad_buffer $clock_pad_step] == 0} break
}
pad_taps $taps $branches $clock_pad_buffer $clock_pad_step
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  if {[pad_groups "branches, round $round" [list $branches] $clock_pad_buffer $clock_pad_step] == 0} break
}
puts "cts: $clock_pads pad buffers"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# Placement stitched the chains by place alone, so four scan inputs in five
# took their data from a register on another clock leaf, and hold repair put
# 18,735 buffers into run 020, 16,968 of them on scan inputs. On run 020's
# tree every scan input fed from its own leaf had at least 14.7 ps of hold
# slack at FF, and three in five of the others less than 10 ps (runs/023).
# Ordered by leaf within windows of scan_window, three links in four stay on
# one leaf, and the chains come out shorter.
source $::env(FLOW_ROOT)/flow/scripts/scan_order.tcl
scan_order_by_leaf $scan_chains $scan_window
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The constraints are read once more with the tree built, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_skew
save_stage 4_1_tree
report_stage 4_1_tree

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# The iteration cap holds only with -repair_tns 0 and without the last gasp
# pass: otherwise repair visits every violating endpoint, which took over half
# an hour on a netlist that misses by 1.4 ns.
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns -max_iterations $cts_setup_iterations \
  -skip_last_gasp -verbose
estimate_parasitics -placement

# Hold is repaired at both corners loaded, slow and fast. The platform bars
# the hold buffers (HB*), and BUFx2 alone took 19,547 cells for the scan data
# inputs behind 130 ps of skew between gated and free branches (run 007).
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Supplies of the tree and repair buffers
global_connect

save_stage 4_cts
report_clock_skew
report_stage 4_cts
