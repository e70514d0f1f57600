# ==============================================================================
# qru_func.sdc  Functional mode constraints of the qru block
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros ship a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Ingress, west edge
# ------------------------------------------------------------------------------

set ingress [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max 480 $ingress
set_input_delay  {*}$outside -min 0   $ingress
set_output_delay {*}$outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress, east edge
# ------------------------------------------------------------------------------

set egress [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 445 $egress
set_output_delay {*}$outside -min 0   $egress
set_input_delay  {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Reset and scan, south edge
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Scan ports keep the shift budget of 40% of the period
set_input_delay  {*}$outside -max 356 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
