# Scan stitch stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/place.tcl

# Read the global placement
read_db $build_dir/place.odb
read_constraints $::env(SDC)
advance_sram_clocks
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Stitch the chains
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Buffer scan enable like any other net. Its case analysis in func hides its load from repair,
# so it is lifted for repair and the constraints are read again afterwards.
unset_case_analysis [get_ports $scan_enable_port]

# Put a buffer at every port that switches. The port buffers leave out inputs under case
# analysis, so scan_mode gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
set mode_net [[[ord::get_db_block] findBTerm $scan_mode_port] getNet]
insert_buffer -buffer_cell $port_buffer -net [$mode_net getName] -buffer_name ${scan_mode_port}_buffer \
    -net_name ${scan_mode_port}_buffered

# Repair slew and load
estimate_parasitics -placement
repair_design
read_constraints $::env(SDC)
advance_sram_clocks

# Legalize and check
detailed_placement
check_placement
check_macros
check_supply
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
