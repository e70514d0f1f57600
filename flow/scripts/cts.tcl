# ==============================================================================
# cts.tcl  Clock tree, port budgets on the tree, setup and hold repair
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_4_detail_place
load_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off before the tree and hung on the
# nearest leaf of the register tree after it.
set sram_clocks {}
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $sram_clocks] != [llength [macro_instances]]} {
  error "cts: [llength $sram_clocks] clock pins on [llength [macro_instances]] macros"
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaves are found from the clock root through tree buffers only, so a clock
# gate ends the search. Only leaves that clock registers take an SRAM: the
# leaves that feed the clock gates arrive up to 150 ps earlier (run 007).
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DFF*} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    if {[$iterm isInputSignal] && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc register_leaves {root} {
  global clock_buffer
  set leaves {}
  set queue [list [list $root NULL]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_buffer} continue
      set child [driven_net $inst]
      if {$child ne "NULL"} {
        lappend queue [list $child $net]
        incr branches
      }
    }
    if {$branches == 0 && $parent ne "NULL" && [clocks_registers $net]} { lappend leaves [list $net $parent] }
  }
  return $leaves
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net above the nearest register leaf, so that the pin arrives with the
# registers. Hung on the leaf itself, the pins arrived 14 to 128 ps after
# their leaf (run 008).
set units [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set distance 1e18
  foreach leaf [register_leaves $root] {
    lassign $leaf net parent
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $parent
      }
    }
  }
  if {$best eq "NULL"} { error "cts: no register leaf for [$inst getName]" }
  $iterm connect $best
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  set halo [expr {$macro_halo + 1.0}]
  set outline [$inst getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set bx [expr {[$outline xMin] / double($units) - $halo}]
  } else {
    set bx [expr {[$outline xMax] / double($units) + $halo}]
  }
  set by [expr {$y / double($units)}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location [list $bx $by] \
    -buffer_name sram_clkbuf_$sram_index -net_name sram_clk_$sram_index
  puts [format "cts: %s clocked from %s by sram_clkbuf_%d, leaf %.1f um away" [$inst getName] [$best getName] \
    $sram_index [expr {$distance / double($units)}]]
  incr sram_index
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gate branches
# ------------------------------------------------------------------------------

# On run 012's tree database, four rounds at a window of 15 ps added 89 clock
# buffers and moved 30 gates above a delay buffer: the earliest register
# clock went from 363.6 to 428.1 ps, and setup repair then ended at
# -28.9 ps / -0.78 ns against -39.1 ps / -2.29 ns, and hold repair took
# 3,003 buffers against 4,935.
source $::env(FLOW_ROOT)/flow/scripts/clock_balance.tcl
set balance_window 15
set balance_rounds 4
balance_clock_gates $balance_window $balance_rounds
detailed_placement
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
report_clock_latency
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
