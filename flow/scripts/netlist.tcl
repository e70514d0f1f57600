# ==============================================================================
# netlist.tcl  Final netlists of the routed block
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/settings.tcl
read_db $::env(FLOW_DIR)/final.odb

proc write_netlist {name arguments} {
  set written $::env(FLOW_VIEWS)/$name
  write_verilog {*}$arguments $written.body
  set channel [open $written.body]
  set body [read $channel]
  close $channel
  set channel [open $written w]
  puts $channel "// $name  Generated from the final database by flow/scripts/netlist.tcl (make views)"
  puts -nonewline $channel $body
  close $channel
  file delete $written.body
  puts "netlist: $name written"
}

# Logical netlist, without fillers and taps
write_netlist qru.v [list -remove_cells [concat $filler_masters $tap_master]]

# Physical netlist for layout against schematic: every cell, supplies joined
write_netlist qru_physical.v -include_pwr_gnd
