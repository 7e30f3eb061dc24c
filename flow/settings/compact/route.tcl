# Routing settings

set timing_corners {slow fast}

# Capacity kept back on the signal layers for the detailed router. M6 is the only horizontal
# signal layer over the bank macros, which block M1 to M4, and carries the write data that the
# abutted pairs 1 and 2 share across them. It holds no cell pins, so it keeps back less.
set layer_adjustment 0.25
set upper_layers M6-M7
set upper_layer_adjustment 0.10

# Detailed routing starts only from a global route without overflow and with setup within this
# much of met, in ps
set route_setup_floor -20

# Slew margin in percent of each limit
set slew_margin 10

# Repair margins on global routes, in ps. Hold keeps no margin here, because the clock tree
# stage already padded every end to 5 ps.
set setup_margin 5
set hold_margin 0

# Decap and filler cells of every threshold flavor, largest first. They go in before detailed
# routing, so that the router sees the decaps' M1 and no filler lands beside a finished wire.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Cells that the netlists leave out, having no function
set physical_cells {DECAP* FILLER*}

# Rule file for extraction
set extraction_rules rcx_patterns.rules
