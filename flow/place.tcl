# Global placement stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/read_settings.tcl
read_settings place

# Read the floorplan
read_db $build_dir/floorplan.odb
read_constraints $::env(SDC)
advance_sram_clocks
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save
write_db $build_dir/place.odb
write_def $build_dir/place.def
