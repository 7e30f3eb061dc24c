# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout](doc/layout.png)

The routed block is 283.9 by 179.0 um. The six bank macros stand in a row
under the fill port on the north edge, in three pairs facing 20 um channels,
with pairs 1 and 2 back to back, and the two kernel-queue macros face each
other at the west end of the south band. Signals route on M2 to M7 and the
supply mesh is on M8 and M9.

## Status

A whole run of the sign-off command gives **SIGNOFF PASS** on the 47%
outline, and every check of the project's own passes. signoff/pending is
empty. The RTL was frozen at commit `21b29d2` and changed after that for two
reasons: clock gating of every datapath stage (requirement: clock gating
throughout) in `0f76b61` and `f085e1d`, and a constant-index window select in
the bank pair (`6813a21`), found by the equivalence job. The RTL is frozen
again at `f085e1d`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, func | >= 0 | +19.0 ps (TNS 0) | signoff7 |
| Hold at SS / TT / FF, func | >= 0 | +29.2 / +17.2 / +5.8 ps | signoff7 |
| Setup and hold, shift (5 ns) | >= 0 | +2,884 ps / +5.8 ps | signoff7 |
| Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps) | met | met in sign-off timing, port skew 13.5 ps | signoff7 |
| Sustained throughput | 2 cycles per pixel | 2.0 | bench workload run, signoff7 |
| Kernel beat to its output beat | <= 26 cycles | 23 | bench latency run, signoff7 |
| Static IR drop per rail | <= 3% | VDD 0.82%, VSS 0.65% | signoff7 |
| SLVT share of cells | <= 28% | 13.2% | own check, signoff7 |
| Outline aspect, long side north | about 1.6:1 | 1.601 (core 279.6 x 174.7 um) | floorplan check, signoff7 |
| Starting utilization | 47% | 47.0% at floorplan, 48.1% routed | floorplan check, signoff7 |
| Die area | <= 51,000 um2 | 50,827 um2 | signoff7 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | signoff7 |
| DRC, LVS, routing, antennas | clean | 0 markers, 0 router violations | signoff7 |
| Cells (planned 36,000) | TAPS 4 to 5, nearest the estimate | 18,471 at TAPS = 5 | synthesis, signoff7 |
| Clock gating | throughout | 94.4% of flops behind a gate (56.8% before) | `make gated-share`, signoff7 |
| Power in the workload | (estimate) | 49.2 mW, 33.4 mW of it in the macros | signoff7 |
| Power in an idle stretch | (estimate) | 25.9 mW (28.7 mW before the gating), 23.9 mW of it in the macros | `make idle-power`, signoff7 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | signoff7 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff7 |

"signoff7" is the whole sign-off that `make signoff SIGNOFF_FLAGS=--record`
ran in a clean worktree with an empty build folder, on the RTL and flow of
commit `189ab86`, recorded in `runs/2026-12-21_signoff7.rst`; `runs/signoff.csv`
holds its figures. Figures of the SRAMs rest on the kit's abstract,
typical-only macro models and are estimates. The run table and the records of
every layout run are in [runs/README.rst](runs/README.rst), and the review
findings with their fixes in `doc/design_review.rst`.

### Open

- **Frame-number realignment** is exact only while the fill and kernel streams
  are less than three frames apart (review finding V2). Frames of two tiles or
  more always meet this.
- The sign-off's DRC reads a sample of 105 of the die's 522 windows of 10 um.
  Three draws (seeds 1 to 3) were clean, which covers at most 315 windows, and
  the rest of the die is unchecked by it.
- The sign-off's RTL check rests about 400 of its 14,450 compare points, among
  them the address unit's gated request registers, on random simulation
  instead of a proof: 398 in signoff7 and 399 in signoff8, on the same netlist
  and layout. The project's own equivalence job proves the placed netlist.
- Placement puts some of each pair's channel registers under the neighboring
  macros (review finding C4), and no region binds them to their channel.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, so a chip timed with them sees core_clk up to 3 ps
  late (see the integration notes).

## Release 1.0

Release 1.0 is commit `a419d46`. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it, with an empty build folder, gave **SIGNOFF PASS** with the
release bars (29 checks passed, lock and record included), and every own
check passed (`runs/2026-12-21_release1.rst`). Its figures equal signoff7's:
setup +19.0 ps at SS, hold +5.8 ps at FF, die 283.932 by 179.010 um
(50,827 um2), IR drop 0.82% and 0.65%, 49.2 mW on the workload.

The views for chip integration are built from that layout by
`make handoff` into `build/handoff/` and read back by `make handoff-check`:

| View | File | Size |
|---|---|---|
| GDS, with the SRAMs as the kit's abstracts | `frc_sampler.gds` | 43.5 MB |
| LEF abstract | `frc_sampler.lef` | 104 kB |
| Scan-stitched netlist without fill and taps | `frc_sampler.v` | 2.9 MB |
| Liberty timing models, func mode | `frc_sampler_SS.lib`, `frc_sampler_FF.lib` | 1.6 MB each |
| Parasitics | `frc_sampler_SS.spef`, `frc_sampler_FF.spef` | 32.6 MB each |
| Constraints of each mode | `frc_sampler.func.sdc`, `frc_sampler.shift.sdc` | 4.5 kB, 3.5 kB |

The read-back found every port once on its edge and layer in the LEF and
the GDS, the supply pins on M9 and the outline equal to the die, a netlist
that links with no unknown cell, and every port's setup, hold and
clock-to-output in the models within 1.39 ps (SS) and 0.58 ps (FF) of the
block's own timing, against a derived tolerance of 2 ps
(`runs/2026-12-21_handoff1.rst`). The integration notes are in
`doc/integration.rst`. What stays open is listed under Open above.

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
| `make handoff-check` | Reads every view back with the tool that consumes it and compares it with the block |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst` |
| `make gated-share`, `make idle-power` | Share of flops behind a clock gate, and power of an idle stretch, of the final layout |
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
