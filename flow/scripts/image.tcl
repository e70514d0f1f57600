# ==============================================================================
# image.tcl  Placement picture with the macros
# ==============================================================================

read_db $::env(FLOW_DIR)/$::env(FLOW_IMAGE_STAGE).odb
file mkdir $::env(FLOW_DIR)/images

set options {}
foreach {control visible} {
  "Nets/*"                false
  "Layers/M1"             false
  "Layers/M2"             false
  "Layers/M5"             false
  "Layers/M6"             false
  "Layers/M7"             false
  "Instances/Physical/*"  false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.2 {*}$options $::env(FLOW_DIR)/images/$::env(FLOW_IMAGE_STAGE).png
