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

# Slew that the leaves' aim is scaled from, in ps, so that they aim at 82.8 ps. Up to release 5.0
# the builder took this from the libraries, but on the compact part's layout of release 5.1 it
# took 37.5 ps, aimed at 93.8 ps and built a tree a level deeper and 7.7 ps later at SS.
set clock_base_slew 33.1

# Cell of core_clk's root buffer, the one LVT cell of the tree
set clock_root_fast_buffer BUFx24_ASAP7_75t_L

# Early leaves, in ps against the register mean at SS on placement estimates. A group of registers
# on one tree net whose mean is more than clock_early_limit ahead gets up to clock_delay_levels
# buffer levels, aimed clock_delay_aim ahead of the mean. A level that would put the group's latest
# register more than clock_late_limit after the mean is not kept. The latest registers of the tree
# stand about 24 ps after the mean here, and the routed layout reads the ungated BUFx4 leaves
# about 10 ps further ahead than these estimates.
set clock_early_limit 10.0
set clock_delay_aim 5.0
set clock_late_limit 20.0
set clock_delay_levels 3

# Passes that pick the SRAM clock taps, with a first guess of the delay from the tap buffer's input
# to the SRAM's clock pin at SS, wire aside. The placement estimates price the wire from the tap
# buffer, with the gate's slower response to its slew, at about 0.40 ps a micron (in ps/um and
# ps/um2 below), within 1.3 ps on the eight SRAM clocks of the release 3.0 tree.
set sram_passes 5
set sram_tap_delay 121.0
set sram_wire_slope 0.40
set sram_wire_rc 0.0001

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

# Hold margin in scan shift, whose misses are repaired after the functional repair. The tester
# drives the data inputs no earlier than 1.25 ns after the shift edge, so in shift only the
# chains' scan inputs and scan_en miss hold, and func does not time either.
set shift_hold_margin 5

# Port branches: for each port, the groups of clock gates, the registers that take its pins and
# the advance of each ahead of the register mean, at both corners or at each, in ps. Each group
# gets a buffer of its own, tried on the port_tap_trials tree nets that a first guess of the
# buffer's delay at each corner ranks first and in every tree cell, and kept where it puts its
# latest register nearest its advance. The buffer's wire is priced as for the SRAM taps.
set port_branches {
    fill {
        {u_fill_port.g_slice[0]} {u_fill_port.g_slice[1]} {u_fill_port.g_slice[2]} {u_fill_port.g_slice[3]}
        {u_fill_port.g_slice[4]} {u_fill_port.g_slice[5]} {u_fill_port.g_slice[6]} {u_fill_port.g_slice[7]}
    } {u_fill_port.ready u_fill_port.write_pointer u_fill_port.valid u_fill_port.offered u_core_reset.copy[1]} 0.0 {slow 26.0 fast 14.0}
    kern {u_kernel_port.u_gate} {u_kernel_port.ready u_kernel_port.beat_valid u_core_reset.copy[2]} 8.0 8.0
    out {u_output_packer.u_head_gate} {u_output_packer.head_valid u_core_reset.copy[3]} 8.0 8.0
}

# The fill entries stand at the register mean, where their hold is repaired with delay cells of
# the least SS to FF ratio. The handshake registers stand early, 26 ps at SS and 14 ps at FF, for
# fill_tready. Ungated, their branch runs ahead of the gated registers' mean by 2 to 3 times as much
# at SS as at FF, so at the mean at SS it is late at FF, and fill_tvalid's paths then need more
# delay cells at FF than their setup at SS pays for (run a1c of the cells31 record). Aimed at 30
# ps, it landed 42 ps ahead at SS once routed, past the sign-off's 41.7 ps (run a1i).
# Each slice's gates drive their 31 registers with no tree below them, through the strongest gate.
# SDFHx4 holds about 6 ps less than SDFHx1 at the entries' slews.
set port_unbuffered_gates {}

# Ports whose gated registers take that register cell, below a gate of any kind
set port_swapped_registers {}

# Ports whose gate branches take their advance as the least one: the branch is kept that is at
# least that early at every corner, keeps every register within port_early_limit ps of the mean,
# and among those is the earliest. A branch early by wire more than by cells gains nearly as much
# at FF as at SS, which is what hold at FF needs within the sign-off's bound at SS.
set port_early_gates {}
set port_early_limit 34.0
set port_unbuffered_gate_cell ICGx8DC_ASAP7_75t_R
set port_unbuffered_register_cell SDFHx4_ASAP7_75t_R

# Branches of the unbuffered ports whose sinks lie more than port_repeater_distance um from the
# tree's root take a repeater halfway. From the root to the band's ends the wire alone cost 72 ps
# at FF.
set port_repeater_cell BUFx16f_ASAP7_75t_R
set port_repeater_distance 115.0

# Taps and wire
set port_tap_trials 24
set port_buffer_delay {slow 45.0 fast 22.0}
set port_wire_rc 0.0018
set port_tap_reach 260.0

# Legalize the SRAM clock gates with the other cells
set sram_gate_sites_first 0
