# ==============================================================================
# taps.tcl  Well taps and row cuts around the macros
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_3_pins

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
