# ECO settings

# Layers, fillers, slew margin and extraction rules as in routing
source $::env(FLOW_DIR)/settings/route.tcl

# Repair margins on the extracted layout, in ps. Setup keeps 10 ps for the sign-off's own
# extraction, which read the fill port paths 1 ps worse than the flow did. Hold keeps 10 ps, of
# which the sign-off took 2 to 5 ps at the fast corner and 5 ps stay for the chip's flat timing.
set setup_margin 10
set hold_margin 10

# Hold margin of the late-repaired inputs (settings/common.tcl), in ps. Their setup at SS pays
# for each delay cell, so they keep only a little more than the 4 ps by which the sign-off read
# their hold below the flow's.
set port_hold_margin 5

# Scan shift constraints and their hold margin, as in functional mode
set shift_sdc $::env(SHIFT_SDC)
set shift_hold_margin 10

# Hold buffers that the cell budget allows
set hold_buffer_budget 4000

# SRAM clocks are tapped again where extraction puts them further from the planned advance than
# the tolerance (settings/common.tcl), in up to three passes. Extraction prices the wire from the
# tap buffer, with the gate's slower response to its slew, as below (ps/um and ps/um2), within
# 3.3 ps on the eight SRAM clocks of release 3.0. The wire alone came to 0.0008 to 0.0011 ps/um2
# beyond 100 um, and the gate took 74 ps behind 32 um and 95 ps behind 197 um.
set sram_passes 3
set sram_wire_slope 0.10
set sram_wire_rc 0.00098
