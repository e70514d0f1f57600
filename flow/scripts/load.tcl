# ==============================================================================
# load.tcl  Libraries, layers and state shared by the flow stages
# ==============================================================================

set flow_root $::env(FLOW_ROOT)
set flow_dir  $::env(FLOW_DIR)
set platform  $::env(FLOW_PLATFORM)
source $flow_root/flow/scripts/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Liberty, slow and fast corners
# ------------------------------------------------------------------------------

# A view of one corner is written in a session of its own (FLOW_CORNER), since
# with several corners loaded every view gets the slow clock-to-output.
set corner_tags {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corner_tags [list $::env(FLOW_CORNER) [dict get {slow SS typical TT fast FF} $::env(FLOW_CORNER)]]
}

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach vt {LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The port driver of the constraints is a regular-Vt buffer
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# ------------------------------------------------------------------------------
# State
# ------------------------------------------------------------------------------

proc load_netlist {netlist} {
  read_physical
  read_verilog $netlist
  link_design qru
}

proc load_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
}

proc load_constraints {{mode func}} {
  global flow_root platform dont_use
  read_sdc $flow_root/constraints/qru_$mode.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
  global detail_padding
  set_placement_padding -global -left $detail_padding -right $detail_padding
}

# The scan enable is held by case analysis in both modes, and repair_design
# passes such a net by, so its 14,000 loads would keep one driver. It is
# repaired with the case lifted.
# The margins are percent of the Liberty limits. The route stage passes a
# larger one (settings.tcl, route_slew_margin).
proc repair_electrical {{margin 10}} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {name} {
  global flow_dir corner_tags
  set report $flow_dir/reports/$name.rpt
  file mkdir $flow_dir/reports
  puts "timing at $name"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  foreach corner [dict keys $corner_tags] {
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
  foreach corner [dict keys $corner_tags] {
    puts "hold at $corner"
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_design_area
}

proc macro_instances {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend found $inst
    }
  }
  return $found
}
