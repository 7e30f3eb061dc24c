# Futtsu-FRC sampler limits, compact part
#
# The compact part is the standard part's design, clocks, ports and
# budgets on a lower die of the same width.

kind = "block"
kit = "asap7"

# Planned size, twice the 18,000 cells that synthesis gives at TAPS = 5,
# the highest setting. The first estimate of 50,000 was not reached.
cells = 36000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static IR drop. The specified 4.5 and 1.5 mW hold at
# 1.0625 GHz, so at 1.2 GHz they are 5.08 and 1.69 mW. A macro's clock runs
# only in the cycles that use it, and at 1.0625 GHz the workload charged a
# bank 1.84 to 1.90 mW and a queue macro about 1.6 mW in the model. These
# adders bring each to at least the scaled figure.
[power]
macro_mw.fakeram7_256x256 = 3.2
macro_mw.fakeram7_64x256 = 0.25

# Functional clocks of the 1.2 GHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port delays stay those of release 2.2 in picoseconds, since the
# neighbours and the routes to them do not speed up with the clock

# Tile fill, north edge
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# Kernel input, west edge
[[timing.port]]
name = "kern_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Pixel output, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# AXI4-Lite on cfg_clk, south edge
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

# Sustained throughput of the workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

# Kernel beat to its output beat, from the latency run
[[goal]]
figure = "bench_latency_cycles"
max = 26

# Outline of the compact part: the standard part's width of 283.9 um and
# at most 157.4 um high, 12% less than the standard part's 50,827 um2.
# Cells and macros take about 23,900 um2, about 56% of the core.
[[goal]]
figure = "die_area_um2"
max = 44700
