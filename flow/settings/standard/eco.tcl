# ECO settings

# Every stage that reads these settings reads the routing settings first, for the layers, fillers,
# slew margin and extraction rules, and the margins here replace the router's.

# Repair margins on the extracted layout, in ps. Setup keeps 10 ps for the sign-off's own
# extraction, which read the fill port paths 1 ps worse than the flow did. Hold keeps 10 ps, of
# which the sign-off took 2 to 5 ps at the fast corner and 5 ps stay for the chip's flat timing.
set setup_margin 10
set hold_margin 10

# Hold of the late-repaired inputs. With the entries at the register mean and the input buffer
# alone, release 3.0's layout was 24.5 ps short of hold at FF and 27.6 ps at SS, with 58.6 ps of
# setup to spare at SS, and the flow's extraction read these ends within 1.2 ps of the sign-off's
# (fill window record). The kit's SLVT buffers have the least SS to FF delay ratio, 1.5 to 1.6 at
# 1.5 to 5 fF. BUFx6f_ASAP7_75t_SL adds about 10.7 ps at FF for 16.6 at SS, a step small enough
# for the handshake registers, and three of them cover the worst entry. The margin is the
# measured gap and a little more, since every picosecond of it costs 1.7 in setup at SS.
set port_hold_cell BUFx6f_ASAP7_75t_SL
set port_hold_margin 2

# The sign-off read fill_tvalid's ends 1.4 ps below the flow's hold at the ready register and 2.5
# ps above it at the write pointer (runs a1d, a1e). Ends under the hold margin on extracted wires
# take the variant of the cell that drives them which leaves the most of the lesser of their hold
# over the margin and their setup at SS over the floor.
set port_trim_margin 2
set port_trim_setup 3

# Hold margin of the chains and scan_en in scan shift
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

# Port branches are delayed where extraction puts their latest register further ahead of its
# advance than this, in up to this many passes
set port_aim_tolerance 10.0
set port_aim_passes 3

# Closing round of the late-repaired inputs, timed on the sign-off's kind of extraction. Their
# ends under either margin, in ps, take the variant of their driver that leaves the most over
# both, in up to this many passes. With that extraction the layout tool's timer read these ends
# of the first standard layout of release 5.1 within 0.5 ps of the sign-off's, but two ends of the
# final one at least 1.9 ps above it (run close1).
set close_hold_margin 2
set close_setup_margin 2
set close_passes 2
