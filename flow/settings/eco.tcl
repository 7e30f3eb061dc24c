# ECO settings

# Layers, fillers, slew margin and extraction rules as in routing
source $::env(FLOW_DIR)/settings/route.tcl

# Repair margins on the extracted layout, in ps. Setup keeps 10 ps for the sign-off's own
# extraction, which read the fill port paths 1 ps worse than the flow did.
set setup_margin 10
set hold_margin 5

# Hold buffers that the cell budget allows
set hold_buffer_budget 4000

# SRAM clocks are tapped again where extraction puts them this far from the planned advance
set sram_advance_tolerance 15.0
