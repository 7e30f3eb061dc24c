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
