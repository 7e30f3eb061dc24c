# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout of release 1.1](doc/layout_eco1.png)

The routed block is 283.9 by 179.0 um. The six bank macros stand in a row
under the fill port on the north edge, in three pairs facing 20 um channels,
with pairs 1 and 2 back to back, and the two kernel-queue macros face each
other at the west end of the south band. Signals route on M2 to M7 and the
supply mesh is on M8 and M9. The picture shows release 1.1 (`make picture-eco1`),
whose ECO placed its 34 gates within x = 132 to 137 um and y = 3.5 to 11 um of
the south band, by the cells that they connect to, and its two scan_en cells
beside the port buffer of scan_en. The picture of release 1.0 (`make picture`)
is `doc/layout.png`.

## Status

The main line is moving to release 2.0, whose macro clocks are gated. It now
holds the RTL, testbench, model and cases of release 1.1, with both patches of
release 1.1 folded in, and the shift mode of release 1.1 (scan_en timed as a
tester input). The testbench and cases are locked from here on. Nothing built
from the main line is signed off yet; releases 1.0 and 1.1 are their release
commits `a419d46` and `f3a5529`, described below as they were released.

Release 1.1 is the current release, commit `f3a5529`. It changes one thing in
the RTL, the size check, by an ECO on the routed layout of release 1.0, and it
takes up the findings of the review of release 1.0. `make signoff` builds
release 1.0 from the committed sources, then the ECO on it, and runs the
sign-off of both configurations and the project's own checks on both layouts.
In a fresh clone of `f3a5529` with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave these verdicts with the release bars, and every
own check passed on both layouts, in 28 min 46 s (release2,
`runs/2026-12-21_release2.rst`). The commits after it add records, documents,
the README's figures and the picture of release 1.1 with its make target, and
none of them changes the RTL, the patches, the constraints, the flow scripts or
the sign-off configurations.

| Configuration | Layout | Verdict | Run |
|---|---|---|---|
| `signoff/frc_sampler.toml` | release 1.0, `build/flow` | **SIGNOFF PASS**, 29 checks, lock and record included | release2 |
| `signoff/frc_sampler_eco1.toml` | release 1.1, `build/eco1` | **SIGNOFF PASS**, 30 checks, lock, frozen, goals and record included | release2 |

signoff/pending is empty. Release 1.0 is the RTL in `rtl/`, equal to the
locked copy, and release 1.1 is that RTL with the patches in `eco/`. Figures
of the SRAMs rest on the kit's abstract, typical-only macro models and are
estimates. The run table and the records of every layout run are in [runs/README.rst](runs/README.rst), and the review
findings with their fixes in `doc/design_review.rst`.

### Open

- Release 1.0, which stays buildable, keeps what release 1.1 fixed: it takes
  frames of one and two tiles, which core resets can pair with the pixels of
  a frame four later (review findings V2 and E6), and its shift mode does not
  time scan_en (E1). Use release 1.1.
- The sign-off's DRC reads a sample of 105 of the die's 522 windows of 10 um.
  Three draws (seeds 1 to 3) were clean on each release's layout, which covers
  at most 315 windows, and the rest of the die is unchecked by it.
- The sign-off's RTL check rests about 400 of its 14,450 compare points, among
  them the address unit's gated request registers, on random simulation
  instead of a proof: 398 in signoff7, and 399 in signoff8 on the same netlist
  and layout and in release2 for both configurations. The project's own equivalence job proves the placed netlist.
- Placement puts some of each pair's channel registers under the neighboring
  macros (review finding C4), and no region binds them to their channel.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, so a chip timed with them sees core_clk up to 3 ps
  late (see the integration notes). They cover func mode only, at SS and FF,
  with no scan arcs, and the hand-off GDS had no DRC or LVS of its own.
- The hand-off SPEF comes from another extraction engine than the
  sign-off's. Its largest moves of an end's slack lie 0.3 to 0.7 ps inside
  the tolerances derived from them, so an ECO that lengthens those wires can
  fail the read-back without a faulty SPEF, and the tolerances must then be
  derived again.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (review finding C1, which the bench covers functionally).
- The sign-off's mutant draw holds no mutant of the new size check. The bench
  of release 1.1 fails on the release 1.0 RTL (realign run), which shows that
  it sees the change.
- The limits run of the bench fails under the project's own simulator
  (tools/README.rst) with "offset -32 never sent" on both releases, and passes
  under the sign-off's simulator. Its stimulus depends on the random numbers
  of the simulator, and this was not looked into further.

## Release 1.1

Release 1.1 is the ECO of one RTL change, made on a copy of the routed 1.0
database, together with the findings of the release review (rows E1 to E6 of
`doc/design_review.rst`).

| Change | Why | Where |
|---|---|---|
| A frame start refuses every frame size of fewer than three tiles, as it refuses a size out of range (ERR_CONFIG set, the frame runs at the previous size) | With frames of one tile a core reset, and with two tiles a second one, could leave the fill three frames ahead of the kernels, which the 2-bit frame numbers read as one behind, so kernels were paired with the pixels of a frame four later (findings V2 and E6, run record `runs/2026-12-21_v2_fail.rst`) | `eco/eco1_size_check.patch`, with the bench, the model and the cases in `eco/eco1_bench.patch` |
| scan_en is timed in the shift mode as a tester input, 0 to 1.5 ns on both clocks, in place of case analysis, and a delay cell and a buffer stand behind its port buffer | No mode timed scan_en, and timed it missed hold by 1.1 ps at FF (E1) | `constraints/eco1/`, `flow/eco1/scan_en.tcl` |
| The latency of 22 cycles is traced, both stream heads are made wrong at once in WAIT_FRAME, the hand-off SPEF is compared with the sign-off's timing, and every figure names its run | Findings E2 to E5 | specification, `tb/` (also in the 1.0 bench), `make handoff-check`, this README |

`make eco1` applies the patches to a copy of the sources in `build/eco1/src`,
synthesizes it with the 1.0 script, reads the changed cone from the two
synthesized netlists, and edits a copy of the routed 1.0 database: it adds
and removes only the cone's cells, places them by the cells they connect to
with every other cell locked, routes incrementally and fills again, and
writes DEF, GDS and netlist to `build/eco1`. Its sign-off configuration
includes the locked limits and freezes ports, pins, pin order, outline,
clock tree and placement of the 1.0 layout. The bounds of the change were
derived from the cone before the run (`runs/2026-12-21_eco1_func.rst`).

| ECO figure | Bound | Measured |
|---|---|---|
| Cells added | at most 54 | 36 (34 of the cone, 2 behind scan_en) |
| Cells removed | at most 28 | 28 |
| Cells moved | 0 | 0 |
| Cells resized | (not bound) | 0 |
| Nets rerouted | at most 194 | 123 |

| Target | Required | Release 1.1 | Source |
|---|---|---|---|
| Setup at SS, func | >= 0 | +18.4 ps (TNS 0) | release2 |
| Hold at SS / TT / FF, func | >= 0 | +29.2 / +17.2 / +5.8 ps | release2 |
| Setup and hold, shift (5 ns), scan_en timed | >= 0 | +1,630 ps / +5.8 ps | release2 |
| scan_en, worst setup and hold | >= 0 | +1,630 ps at SS / +38.4 ps at FF | release2 |
| Sustained throughput | 2 cycles per pixel | 2.0 | bench workload run, release2 |
| Kernel beat to its output beat | <= 26 cycles | 23 | bench latency run, release2 |
| Static IR drop | <= 3% | 0.82% | release2 |
| SLVT share of cells | <= 28% | 13.2% | own check (`make eco1-checks`), release2 |
| Die area | <= 51,000 um2 | 50,827 um2 (outline of 1.0, frozen) | release2 |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | release2 |
| Cells | TAPS 4 to 5 | 18,227 synthesized at TAPS = 5 | release2 |
| Power in the workload | (estimate) | 49.2 mW | release2 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | release2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release2 |

"release2" is the whole `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit `f3a5529` (`runs/2026-12-21_release2.rst`). The ECO's own
sign-off with `--record` in the working build, on the same layout (DEF sha256
d6711c39), gave the same figures, which `runs/signoff.csv` holds
(`runs/2026-12-21_eco1_func.rst`). The views of release 1.1 are
written by `make handoff-eco1` into `build/handoff_eco1/` (the same files and
sizes as those of release 1.0 below) and read back by `make handoff-check-eco1`.
The read-back passed: ports, supply pins, outline and SRAM abstracts in the LEF
and the GDS, a netlist that links with its 16 chains, the models within
1.39 ps (SS) and 0.58 ps (FF) of the block, and the block timed on the
hand-off SPEF within the derived tolerances of the sign-off's slack at every
one of its ends, in both modes at SS and FF (`runs/2026-12-21_handoff3.rst`).
What stays open is listed under Open above.

## Release 1.0

Release 1.0 is commit `a419d46`, and it stays buildable from this checkout
(`make layout`, `make handoff`). Its RTL was frozen at commit `21b29d2` and
changed after that for two reasons: clock gating of every datapath stage
(requirement: clock gating throughout) in `0f76b61` and `f085e1d`, and a
constant-index window select in the bank pair (`6813a21`), found by the
equivalence job. It was frozen again at `f085e1d`.

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it, with an empty build folder, gave **SIGNOFF PASS** with the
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

The figures of this table come from signoff7, the whole sign-off that `make
signoff SIGNOFF_FLAGS=--record` ran in a clean worktree with an empty build
folder, on the RTL and flow of commit `189ab86`, recorded in
`runs/2026-12-21_signoff7.rst`. signoff8 gave the same figures on the same
layout rebuilt at commit `ce743d3` (`runs/2026-12-21_signoff8.rst`).

## Using the repository

You need the sign-off command `signoff` (this project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, KLayout, Verilator, Python 3
and the ASAP7 platform under `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are
listed in [tools/README.rst](tools/README.rst). Build results go to `build/`.

| Command | What it does |
|---|---|
| `bash tests/run.sh` | The test command, which CI runs after installing what it needs: the model self-test and case check, the documents, the sign-off's lock, design, bench, coverage and mutants checks, the patched copy of release 1.1 with the lock, design and bench checks of its configuration, the 1.1 bench on the 1.0 RTL, the four-state reset check, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF, and the floorplan and scan check |
| `make place` | Synthesis, floorplan, global placement, scan stitching and placed timing |
| `make layout` | Clock tree, routing, ECO and the GDS of release 1.0 |
| `make eco1` | The patched copy, its synthesis, the changed cone and the ECO of release 1.1 on the 1.0 layout, in `build/eco1/` |
| `make signoff` | Everything from a clean checkout: both layouts, the sign-off run of both configurations and the project's own checks on both layouts (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco1-bench-on-1.0` | The bench of release 1.1 on the RTL of release 1.0, which must fail its realign run |
| `make handoff`, `make handoff-eco1` | The views for chip integration of release 1.0 in `build/handoff/`, and of release 1.1 in `build/handoff_eco1/` |
| `make handoff-check`, `make handoff-check-eco1` | Reads every view back with the tool that consumes it and compares it with the block and its sign-off |
| `make integration-figures`, `make integration-figures-eco1` | Writes the layout's figures into `doc/integration_figures.rst` |
| `make gated-share`, `make idle-power` | Share of flops behind a clock gate, and power of an idle stretch, of the final layout |
| `python3 -m model.test_model` | The reference model's self-test |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench (eleven runs, twelve with the patch of release 1.1) |
| `tests/` | Generated cases, benches of the own checks and their bad inputs |
| `constraints/` | SDC of the func and shift modes, and in `eco1/` the shift mode of release 1.1 |
| `eco/` | Patches of release 1.1 to the RTL, the testbench, the model and the cases |
| `flow/` | Floorplan, grid, placement, scan, clock tree, routing, ECO and GDS stages, and in `eco1/` the ECO stage of release 1.1 |
| `scripts/` | The project's own checks, and the changed-cone and design-description scripts of the ECO |
| `signoff/` | Sign-off configurations of both releases, the specification's limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table and records of the layout runs |
| `tools/` | Everything that names a particular tool |
