# SRAM input hold of a layout

source $::env(FLOW_DIR)/read_settings.tcl
read_settings route
source $::env(FLOW_DIR)/load.tcl
read_settings place
source $::env(FLOW_DIR)/sram_clocks.tcl

read_db $::env(SRAM_HOLD_DB)
report_sram_hold_buffers $::env(SRAM_HOLD_REPORT)

# Time the layout on extracted wires as the final stage does
set ::clock_tree_built 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_extraction_rules_file $platform_dir/$extraction_rules
extract_for_timing
read_constraints $::env(SDC)
report_sram_input_hold fast $::env(SRAM_HOLD_SLACK)
