# ==============================================================================
# timing_model.tcl  Liberty model of the routed block at one corner
# ==============================================================================

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage final
if {[llength $corner_tags] != 2} {
  error "timing_model: name one corner in FLOW_CORNER, since with several loaded every view gets the slow clock-to-output"
}
lassign $corner_tags corner tag
set name qru_[string tolower $tag]

# ------------------------------------------------------------------------------
# Constraints for the model
# ------------------------------------------------------------------------------

# A driving cell counts into the model's arcs: the clock port's into every
# arc (about 25 ps, by the sign-off tool's closing notes), a data port's
# into that port's arcs. The chip's own drivers stand at the top, so the
# functional constraints are read without any set_driving_cell: the clock
# port's and the data inputs' line.
set channel [open $flow_root/constraints/qru_func.sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints]
if {$dropped != 2} {
  error "timing_model: $dropped set_driving_cell lines found in qru_func.sdc, expected two (data inputs and clock)"
}
set model_sdc $flow_dir/timing_model_[string tolower $tag].sdc
set channel [open $model_sdc w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc

# The scan enable is left free, so that the model also holds its arcs and
# those of the chains for shift mode at the chip.
unset_case_analysis [get_ports scan_en]

# Port delays do not enter the model, so the parasitics are read after the
# constraints, which also times their loads right.
read_spef $flow_dir/final.spef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set written $::env(FLOW_VIEWS)/$name.lib
write_timing_model -library_name $name -cell_name qru $written.body

set channel [open $written.body]
set body [read $channel]
close $channel
file delete $written.body

# Supply pins come out as signal inputs: they are written as the kit's cells
# have them, with a voltage map at the corner's supply.
regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $body -> volts
set block [ord::get_db_block]
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set pin [$bterm getName]
  set role [dict get {POWER primary_power GROUND primary_ground} $type]
  set pin_text "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $role;\n    \}"
  if {[regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $body $pin_text body] != 1} {
    error "timing_model: supply pin $pin not found in the model"
  }
  append maps "  voltage_map ($pin, [expr {$type eq "POWER" ? $volts : 0}]);\n"
}
regsub {\n  nom_voltage[^\n]*\n} $body "&$maps" body

# The area is the outline's, as for any hard macro, not the cells' sum
set die [$block getDieArea]
set outline [format %.3f [expr {[$die dx] * [$die dy] / pow([$block getDbUnitsPerMicron], 2)}]]
if {[regsub {\n    area : [0-9.]+ *\n} $body "\n    area : $outline;\n" body] != 1} {
  error "timing_model: no cell area found in the model"
}

set channel [open $written w]
puts $channel "/* $name.lib  Generated from the final database by flow/scripts/timing_model.tcl (make views) */"
puts -nonewline $channel $body
close $channel
puts "timing_model: $corner corner written to $name.lib"
