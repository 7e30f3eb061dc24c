# Timing of a layout in both modes

source $::env(FLOW_DIR)/eco_change/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings place
source $::env(FLOW_DIR)/eco_change/edit.tcl

# Read the layout and time it on extracted wires in func
set label ${eco_name}_$::env(ECO_TIMING_LABEL)
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
read_constraints $::env(SDC)
report_stage_timing ${label}_func
write_ends [failing_ends] $report_dir/${label}_func_ends.txt

# Time scan shift, whose constraints take the place of the functional ones
set_mode shift
read_constraints $::env(SHIFT_SDC)
extract_for_timing
report_stage_timing ${label}_shift
write_ends [failing_ends] $report_dir/${label}_shift_ends.txt
