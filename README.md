# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout](doc/layout.png)

The routed block is 299.9 by 189.0 um. The six bank macros stand in a row
under the fill port on the north edge, in three pairs facing 20 um channels,
and the two kernel-queue macros face each other at the west end of the south
band. Signals route on M2 to M7 and the supply mesh is on M8 and M9.

## Status

A whole run of the sign-off command on the layout gives **SIGNOFF PASS**, and
every check of the project's own passes but one: the starting utilization is
42.0% against the target of 47% (see Open). The design is therefore not
signed off as a whole. The RTL is frozen at commit `21b29d2`, and later RTL
changes need a reason from a report, a review or a failing test.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, func | >= 0 | +11.4 ps (TNS 0) | signoff6 |
| Hold at SS / TT / FF, func | >= 0 | +19.8 / +11.7 / +2.4 ps | signoff6 |
| Setup and hold, shift (5 ns) | >= 0 | +3,044 ps / +2.1 ps | signoff6 |
| Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps) | met | met in sign-off timing, port skew 23.8 ps | signoff6 |
| Sustained throughput | 2 cycles per pixel | 2.0 | bench workload run, signoff6 |
| Kernel beat to its output beat | <= 26 cycles | 23 | bench latency run, signoff6 |
| Static IR drop per rail | <= 3% | VDD 0.71%, VSS 1.61% | signoff6 |
| SLVT share of cells | <= 28% | 12.1% | own check, signoff6 |
| Outline aspect, long side north | about 1.6:1 | 1.600 (core 295.5 x 184.7 um) | floorplan check |
| Starting utilization | 47% | 42.0% at floorplan, 43.2% routed | **open**, see below |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | signoff6 |
| DRC, LVS, routing, antennas | clean | 0 markers, 0 router violations | signoff6 |
| Cells (estimate about 50,000) | TAPS 4 to 5, nearest | 18,054 at TAPS = 5 (15,286 at TAPS = 4) | synthesis |
| Power in the workload | (estimate) | 49.7 mW, 33.4 mW of it in the macros | signoff6 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | signoff6 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff6 |

"signoff6" is the whole sign-off that `make signoff SIGNOFF_FLAGS=--record`
ran in a fresh clone of commit `e86d23a` with an empty build folder, recorded
in `runs/2026-12-21_signoff6.rst`. Its figures equal those of the fifth run in
the working build to the last digit, and `runs/signoff.csv` holds them.
Figures of the SRAMs rest on the kit's abstract, typical-only macro models
and are estimates.

### Open

- **Starting utilization (`floorplan_utilization` in `signoff/pending`).**
  Synthesis gives about 3,100 um2 of cells, half of the 6,000 um2 that the
  outline was sized for. The bank row fixes the core width at 287.5 um or
  more, so that neighboring pairs stand at least 14 um apart (review finding
  R6), and at 1.6:1 that core holds 44.5% at best. The outline keeps the
  planned 18 um gaps, which gives 42.0%. Two floorplans with abutted pairs
  reached 47.0%. With pairs 0 and 1 back to back the layout overflowed at
  global routing (`runs/2026-12-21_util1.rst`). With pairs 1 and 2 back to
  back it routed and met functional timing, but missed shift-mode hold by
  12 ps at three scan inputs in sign-off (`runs/2026-12-21_util2.rst`).
- **Frame-number realignment** is exact only while the fill and kernel streams
  are less than three frames apart (review finding V2). Frames of two tiles or
  more always meet this.
- The sign-off's DRC reads a sample of 114 of the die's 570 windows of 10 um.
  Two samples (seeds 1 and 2) were clean, and the rest of the die is
  unchecked.
- Hold at FF keeps 2.1 ps, against the 5 ps margin the flow aims for.
- The two SRAMs of bank pair 0 are clocked 19 and 26 ps ahead of their channel
  registers instead of about 50 ps. Hold repair covers the difference.
- At a tile start inside a frame with a bad tile, the RTL sets only the fill
  flag and leaves the kernel beat at that position to the realignment, while
  the reference model also checks that beat and can set a kernel flag too.
  Only STATUS can differ, and no committed case reaches it.
- The equivalence proof that CI runs on the placed netlist lets an unknown
  value of the RTL match any value, because the synthesis reference reports an
  index that can leave its range somewhere in the design, which has not been
  traced. The sign-off's own equivalence and RTL checks pass without such an
  allowance.

## Using the repository

You need the sign-off command `signoff` (this project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, KLayout, Verilator, Python 3
and the ASAP7 platform under `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are
listed in [tools/README.rst](tools/README.rst). Build results go to `build/`.

| Command | What it does |
|---|---|
| `bash tests/run.sh` | The test command, which CI runs after installing what it needs: the model self-test and case check, the documents, the sign-off's lock, design, bench, coverage and mutants checks, the four-state reset check, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF, and the floorplan and scan check |
| `make place` | Synthesis, floorplan, global placement, scan stitching and placed timing |
| `make layout` | Clock tree, routing, ECO and the GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | The views for chip integration in `build/handoff/` |
| `python3 -m model.test_model` | The reference model's self-test |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench (eleven runs) |
| `tests/` | Generated cases, benches of the own checks and their bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, clock tree, routing, ECO and GDS stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table and records of the layout runs |
| `tools/` | Everything that names a particular tool |
