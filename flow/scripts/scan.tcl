# ==============================================================================
# scan.tcl  Swap of every flop to its scan twin
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_5_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# DFFHQN to SDFH, same drive and Vt
# ------------------------------------------------------------------------------

# SDFH has only QN, like the DFFHQN that synthesis maps to, so the swap keeps
# the logic. SI takes the flop's own QN until the chains are stitched by
# placement after global placement.
set scan_enable [port_net $block scan_en]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} { lappend left "[$inst getName] ($master)" }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set d   [[$inst findITerm D] getNet]
  set clk [[$inst findITerm CLK] getNet]
  set qn  [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $d
  [$scan findITerm CLK] connect $clk
  [$scan findITerm SE] connect $scan_enable
  if {$qn ne "NULL"} {
    [$scan findITerm QN] connect $qn
    [$scan findITerm SI] connect $qn
  } else {
    [$scan findITerm SI] connect $scan_enable
  }
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped to SDFH"
if {[llength $left]} {
  puts "scan: [llength $left] sequential cells without a scan twin: [lrange $left 0 9]"
  error "scan: flops left without scan"
}

save_stage 3_1_scan
