# ==============================================================================
# route_wired.tcl  Detailed route of a routed database whose nets keep their
#                  wires, for the reroute and the slew ECO's route
# ==============================================================================

# The router routes a net from its guides when the net has guides, and keeps
# the wires of a net that has none: on the platform's gcd example (a scratch
# test outside this flow, runs/018) a database with guides on every net had
# all its wires assigned to tracks again, while one whose wired nets had lost
# their guides routed only the 22 nets without wires and kept the other 409.
# keep_wires therefore takes the guides off every net that has a wire, and
# fails when a net without a wire has no guide either.
proc keep_wires {label} {
  set kept 0
  set to_route 0
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      if {[llength [$net getGuides]] == 0} {
        incr unguided
        if {$unguided <= 10} { puts "$label: net [$net getName] has neither wires nor guides" }
      }
      incr to_route
    }
  }
  if {$unguided > 0} { error "$label: $unguided signal nets have neither wires nor guides" }
  puts "$label: $to_route nets to route, $kept nets keep their wires"
}

# The router to its iteration END, then the antenna check. The router's
# markers go to reports/STAGE_drc.rpt and are counted there.
proc route_to_iteration {label stage end report_step} {
  global flow_dir min_layer max_layer clock_min_layer
  set report $flow_dir/reports/${stage}_drc.rpt
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  detailed_route -output_drc $report -droute_end_iter $end -drc_report_iter_step $report_step -verbose 1
  set antennas [check_antennas -report_file $flow_dir/reports/${stage}_antennas.rpt]
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "$label: $markers routing violations, $antennas antenna violations"
}
