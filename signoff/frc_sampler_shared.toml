# Sign-off settings of both parts

# core_clk and cfg_clk rise together, since cfg_clk is divided from core_clk outside the block
related_clocks = [["core_clk", "cfg_clk"]]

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

# The tester drives inputs 1.25 to 1.75 ns after the shift edge and strobes outputs 1.75 to
# 1.25 ns before the next one. scan_en, which may switch right at the edge, keeps a minimum of 0.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.25, 1.75]
output_ns = [1.25, 1.75]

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
# first beat of frame 1 tile 1 (edge 1550) to that of tile 5 (edge 4622), the same 3,072 cycles
# that give cycles_per_pixel. Rising edge n comes at (n - 0.5) x 0.833 ns.
[power]
mode = "func"
workload = "+test=workload"
from_ns = 1290.75
to_ns = 3849.71

# Faults of the frame-done flag
# frame_end_held left out of the event
[[fault]]
patch = "tests/faults/frame_done_no_held.patch"
fails = "bench:run/test=framing"

# Frame end without out_tready
[[fault]]
patch = "tests/faults/frame_done_no_ready.patch"
fails = "bench:run/test=framing"

# Frame end on out_tlast
[[fault]]
patch = "tests/faults/frame_done_on_last.patch"
fails = "bench:run/test=workload"

# Event a core_clk cycle late
[[fault]]
patch = "tests/faults/frame_done_late.patch"
fails = "bench:run/test=workload"

# Clear wins over a frame end
[[fault]]
patch = "tests/faults/frame_done_clear_wins.patch"
fails = "bench:run/test=framing"

# Clear without wstrb[1]
[[fault]]
patch = "tests/faults/frame_done_clear_any_lane.patch"
fails = "bench:run/test=registers"

# Clear without data bit 9
[[fault]]
patch = "tests/faults/frame_done_clear_any_bit.patch"
fails = "bench:run/test=registers"

# Clear at any address
[[fault]]
patch = "tests/faults/frame_done_clear_any_address.patch"
fails = "bench:run/test=registers"

# No cfg reset of FRAME_DONE
[[fault]]
patch = "tests/faults/frame_done_no_cfg_reset.patch"
fails = "bench:run/test=cfg_reset"

# Frame end cut by the core reset
[[fault]]
patch = "tests/faults/frame_end_core_reset.patch"
fails = "bench:run/test=core_reset"
