# ==============================================================================
# global_place.tcl  Global placement and scan stitching by location
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_1_scan
load_constraints

# Routability-driven: the placer estimates congestion with the router's layers
# and adjustments and inflates cells where it runs high. Run 011's global
# route overflowed in 550 gcells, 396 of them over the R banks, where only M6
# runs east to west, and the rest in the lane array south of them.
# Timing-driven: the worst nets are weighted during the spread.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven -timing_driven

# ------------------------------------------------------------------------------
# Stall tree
# ------------------------------------------------------------------------------

# The stall register reaches loads all over the block in one cycle. Its tree
# is built from the placed loads before repair, which would buffer the net by
# its own rules, and before the scan chains, so that the moved register is
# stitched where it ends. The broadcast operand registers are left to repair,
# which served them better than trees of their own.
source $::env(FLOW_ROOT)/flow/scripts/stall_tree.tcl
estimate_parasitics -placement
stall_trees {u_*.stall*}
detailed_placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The flops are cut into vertical bands of equal count, one a chain, west to
# east. Each chain climbs the west half of its band and returns down the east
# half, so that both of its ends lie at the south edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set west [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop [concat $west $east] {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low: drop the tie and drive the port from the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  puts "scan: chain $chain, [llength $band] flops"
}

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------

# The stage fails on an unconstrained endpoint, an unclocked register, a port
# without a delay or a combinational loop, now that the chains reach the ports.
if {![check_setup -verbose]} {
  error "global_place: the constraints leave parts of the design untimed"
}

# Timing-driven placement leaves its buffers without supply connections
global_connect

save_stage 3_2_global_place
estimate_parasitics -placement
report_stage 3_2_global_place
stall_tree_report $flow_dir/reports/3_2_stall_tree.rpt
