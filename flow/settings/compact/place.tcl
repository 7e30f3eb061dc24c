# Placement settings

# Signals stay on M1 to M7. Routes start on M2, because M1 holds the cells' pins.
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# Supply layers above the signals
set supply_layers {M8 M9}

# Buffer for ports that the port buffering leaves out
set port_buffer BUFx4_ASAP7_75t_R

# Global placement
set place_density 0.62
set place_seed 1
