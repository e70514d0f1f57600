# ==============================================================================
# image.tcl  Placement or routing picture with the macros
# ==============================================================================

read_db $::env(FLOW_DIR)/$::env(FLOW_IMAGE_STAGE).odb
file mkdir $::env(FLOW_DIR)/images

# Placed stages show cells only, routed ones the signal and clock wires too
set routed [string match {5_*} $::env(FLOW_IMAGE_STAGE)]
set options {}
foreach {control visible} [list \
  "Nets/*"                $routed \
  "Nets/Power"            false \
  "Nets/Ground"           false \
  "Layers/M1"             false \
  "Layers/M2"             $routed \
  "Layers/M5"             $routed \
  "Layers/M6"             $routed \
  "Layers/M7"             $routed \
  "Instances/Physical/*"  false \
] {
  lappend options -display_option [list $control $visible]
}
# FLOW_IMAGE_RESOLUTION in um a pixel, 0.5 for the README's small picture
set resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 0.2}]
set image $::env(FLOW_DIR)/images/$::env(FLOW_IMAGE_STAGE).png
if {[info exists ::env(FLOW_IMAGE_FILE)]} { set image $::env(FLOW_IMAGE_FILE) }
save_image -resolution $resolution {*}$options $image
