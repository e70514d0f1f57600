# ==============================================================================
# cts.tcl  Clock tree, port budgets on the tree, setup and hold repair
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_4_detail_place
load_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register tree without the SRAMs
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off before the tree and hung on the
# nearest leaf of the register tree after it.
set sram_clocks {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# A leaf qualifies when buffers alone lead back to the clock port, which keeps
# the SRAMs off the gated branches
proc ungated {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set leaf 1
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} { set leaf 0; break }
  }
  if {$leaf} { lappend leaves [list $inst $net] }
}

foreach entry $sram_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance && [ungated $net $root]} { set distance $d; set best $net }
  }
  if {$best eq ""} { set best $root }
  $pin connect $best
  puts [format "cts: %s clocked from %s, %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_worst_slack -min -digits 1
