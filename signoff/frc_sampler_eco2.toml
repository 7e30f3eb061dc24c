include = "signoff/frc_sampler.limits.toml"
name = "frc_sampler_eco2"
design = "$eco_build/design.json"

# core_clk and cfg_clk rise together, since cfg_clk is divided from core_clk outside the block
related_clocks = [["core_clk", "cfg_clk"]]

# Release 2.2 is the frame-done change made in the metal layers of the release 2.1 layout. The
# design description and the synthesized netlist are those of the patched copy of the sources,
# which make writes, and the layout is the changed one.
[vars]
eco_build = "build/eco2"
flow_build = "build/flow"

[files]
synth = "$eco_build/synth/frc_sampler.v"
def = "$eco_build/layout/final.def"
gds = "$eco_build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frc_sampler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_sampler.shift.sdc"]

# Every input, clocks included, is driven by a BUFx4, and every output drives 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The tester drives and samples the ports 1.5 ns from the shift edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps the flops for scan flops and stitches 16 chains between scan_in and scan_out, and scan_en is 0 in functional use"

# Fixed and unused port bits of the configuration port
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "Every access answers OKAY, so both response codes are always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
         "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]",
         "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]",
         "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "Registers are word aligned, so address bits 1:0 are ignored, and no register field lies in write data bits 18:12 or 31:28"

[[allow]]
what = "unread_input"
names = ["fill_tdata[240]", "fill_tdata[241]", "fill_tdata[242]", "fill_tdata[243]", "fill_tdata[244]", "fill_tdata[245]", "fill_tdata[246]", "fill_tdata[247]", "fill_tdata[248]", "fill_tdata[249]", "fill_tdata[250]", "fill_tdata[251]", "fill_tdata[252]", "fill_tdata[253]", "fill_tdata[254]", "fill_tdata[255]"]
reason = "A fill beat carries 240 bits of pixels, and bits 255:240 are ignored"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each port reset enters only the two flops of its domain's frc_reset_sync, whose copies reset the logic synchronously"

# Power and IR drop in functional mode, on the workload run's steady state: the window from the
# first beat of frame 1 tile 1 (edge 1542) to that of tile 5 (edge 4614), the same 3,072 cycles
# that give cycles_per_pixel. Rising edge n comes at (n - 0.5) x 0.941 ns.
[power]
mode = "func"
workload = "+test=workload"
from_ns = 1450.55
to_ns = 4341.30

# The release 2.1 layout whose base layers the change keeps. Signals end at M7, so the vias above
# it and the M8 and M9 mesh hold supply shapes alone.
[frozen]
start = "$flow_build/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "A metal-only change reconnects pins of the cells that are there, spares among them, and routes the changed nets on the signal layers, so every cell, fill cell, port and pin keeps its place and the supply layers keep their shapes. The netlist, the clock tree and the wires of the signal layers change."

# Size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Every net whose pins the patch changes or that it makes (49), and one neighbouring net for each
# reconnected pin (63), whose wire the router may move to reach it
[[goal]]
figure = "nets_rerouted"
max = 112
