# ==============================================================================
# pins.tcl  Port placement by edge
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Streams above the south Q banks, on the west and east edges
set south_top 0.0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box yMin] < [[$block getCoreArea] yMin] + $dbu && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set stream_bottom [expr {$south_top + $macro_halo + 2.0}]
set stream_top    [expr {$die_height - 2.0}]

set ingress {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}
set egress  {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_axis_tready}
set south   {clk rst_n scan_en scan_in[*] scan_out[*]}

set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" $stream_bottom $stream_top]
set_io_pin_constraint -pin_names $egress  -region [format "right:%.3f-%.3f" $stream_bottom $stream_top]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" [expr {$die_width / 2 - $south_span / 2}] [expr {$die_width / 2 + $south_span / 2}]]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 0.2

puts [format "pins: streams between y = %.3f and %.3f um, south pins within %.1f um of x = %.3f um" \
  $stream_bottom $stream_top [expr {$south_span / 2}] [expr {$die_width / 2}]]

save_stage 2_3_pins
