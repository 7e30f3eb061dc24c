# Clock tree settings

# Corners that the tree and the repairs time
set timing_corners {slow fast}

# Tree cells and limits. Clock wires are estimated on M5, whose resistance is far below the
# platform's single clock value. The router's estimates price the trunks on their own layers.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_wire_layer M5

# The tree builder keeps about 57 ps of its skew limit back for routing. Under a 30 ps limit that
# reserve used the whole limit, and the builder fell back to a deep tree rooted at the clock pin,
# 8 to 12 levels and about 40 ps later than under a 70 ps limit. The leaves aim at 2.5 times the
# libraries' slew (up to 80 ps at a register), which takes one to two levels off the tree.
set clock_max_skew 70
set clock_slew_ratio 1.5

# Passes that pick the SRAM clock taps
set sram_passes 5

# Repair margins, slew in percent of each limit and timing in ps. Hold buffers are counted
# against the cell budget's line for them.
set slew_margin 10
set setup_margin 10

# Hold is repaired here only where it misses. The placement estimates read the fill band's clock
# about 14 ps later against the reference at FF than extraction does, and a 5 ps margin gave each
# fill input a second delay cell. The ECO stage repairs hold on extracted wires with its own margin.
set hold_margin 0
set hold_buffer_budget 4000
set hold_buffer_percent 30

# Scan shift constraints, whose hold misses are repaired after the functional repair. Shift hold
# keeps a 5 ps margin here, because the repairs of the later stages then still see its delay cells
# in func setup. A cell that the ECO stage's last round puts on a func path for shift hold is never
# repaired for setup again.
set shift_sdc $::env(SHIFT_SDC)
set shift_hold_margin 5

# Port branches: for each port, the clock gates and the registers that take its pins. Each group
# gets a buffer of its own, tried on the port_tap_trials tree nets that a first guess of the
# buffer's delay at each corner ranks first and in every tree cell, and kept where it puts its
# latest register nearest its advance ahead of the register mean at both corners. The buffer's
# wire is priced as for the SRAM taps.
set port_branches {
    fill {u_fill_port.u_gate_0 u_fill_port.u_gate_1} {u_fill_port.ready u_fill_port.write_pointer u_fill_port.valid u_core_reset.copy[1]}
    kern {u_kernel_port.u_gate} {u_kernel_port.ready u_kernel_port.beat_valid u_core_reset.copy[2]}
    out {u_output_packer.u_head_gate} {u_output_packer.head_valid u_core_reset.copy[3]}
}
set port_clock_advance 8.0

# The gated data registers take their pin through the input buffer alone, 17 ps at FF, against
# 8 ps of uncertainty, a 7.5 ps hold time and about 18 ps between the reference's early and their
# own late arrival, so they need about 20 ps. A branch from the root through one buffer puts the
# fill band's latest register no more than 3 ps ahead at FF, and 20 ps chose the same tap.
set port_gate_advance 8.0
set port_tap_trials 8
set port_buffer_delay {slow 45.0 fast 22.0}
set port_wire_rc 0.0018
set port_tap_reach 200.0
