# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout of release 2.0](doc/layout.png)

The routed block is 283.9 by 179.0 um, the outline of release 1.1. The six
bank macros stand in a row under the fill port on the north edge, in three
pairs facing 20 um channels, with pairs 1 and 2 back to back, and the two
kernel-queue macros face each other at the west end of the south band. Each
pair's channel registers and the clock gates of its two macros stand in the
channel between them. Signals route on M2 to M7 and the supply mesh is on M8
and M9. The picture shows release 2.0 (`make picture`). That of release 1.1 is
`doc/layout_eco1.png`.

## Status

Release 2.0 is the current release, commit `3dc5f25`. `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of it beside the lock, with an empty
build folder, built the layout from the committed sources (DEF sha256
4fca67a1) and gave **SIGNOFF PASS** for `signoff/frc_sampler.toml` (29 checks,
lock and record included), and every own check passed, in 20 min 42 s
(release3, `runs/2026-12-22_release3.rst`). CI passed 9 of 9 steps on the same
commit. tb/pending is empty. The figures below come from signoff9
(`runs/2026-12-22_signoff9.rst`), the `--record` run on the same layout, whose
figures release3 reproduced. The commits after `3dc5f25` add records and the
README only.

Releases 1.0 and 1.1 are rebuilt from their release commits by `make
release-1.0` and `make release-1.1`, which export the commit with `git archive`
into `build/release-1.0/src` or `build/release-1.1/src` and run that commit's
own `make signoff SIGNOFF_FLAGS=--release` there. `make release-1.1` gave
SIGNOFF PASS for both of its configurations, with the same DEFs as at its
release (`runs/2026-12-22_rebuild11.rst`). Its lock check had nothing to
compare, because the export does not stand beside the lock, and the lock has
changed since. `make release-1.0` was not run in this release.

## Release 2.0

Release 2.0 is a new layout of the function of release 1.1 in which each SRAM
macro is clocked only in the cycles that access it. Up to release 1.1 every
macro clock ran in every cycle, and the SRAM model charges 1.345 pJ for each
clock edge whether the macro is enabled or not, 23.9 of the 25.9 mW that the
block drew in an idle stretch. The testbench and cases of release 1.1 are
locked, so the function is checked by exactly the runs of release 1.1. The
review rows G1 to G4 and P1 to P3 in `doc/design_review.rst` give each finding
with the run or test that covers it.

| Change | Why | Where |
|---|---|---|
| The size check and bench of release 1.1 folded into the main line | The main line holds the released function | `rtl/frc_sequencer.sv`, `tb/`, `model/`, `tests/cases/` (`runs/2026-12-22_fold.rst`) |
| frc_sram_256x256 and frc_sram_64x256 put frc_clock_gate in front of the macro's clock pin, enabled by the chip enable that drives ce_in, with a new test_enable input | A macro with ce_in low does nothing at an edge, so its clock need not run; the gate is open while the chains shift | `rtl/frc_sram_*.sv` |
| frc_bank_pair connects scan_en to both wrappers' test_enable; frc_kernel_queue gains a scan_en input for its two wrappers, which frc_sampler connects | An unconnected test enable leaves the gate following the scanned chip enable in shift, and unknown in the four-state run (P3) | `rtl/frc_bank_pair.sv`, `rtl/frc_kernel_queue.sv`, `rtl/frc_sampler.sv` |
| The tree builder takes each gate, not the SRAM pin, off the clock net, then joins it to the tap net that gives the SRAM its 50 ps advance through one buffer at the tap; the gate, sized to ICGx4, stands beside the clock pin | Two cells stay between tap and pin, and the SRAM inputs keep their hold cover | `flow/cts.tcl`, `flow/sram_clocks.tcl` |
| Each bank pair's write data, address, control and channel registers and its macro clock gates are bound to a region in their channel, found by query | Placement put 506 of 1,074 of them outside their channel in release 1.1 (C4) | `flow/floorplan.tcl` |
| The core is fixed at release 1.1's 279.612 x 174.690 um | The block replaces release 1.1 in place; the new cell area would have moved four macros and 400 pins | `flow/settings/floorplan.tcl` |
| The power and IR run uses the workload's steady state, edges 1542 to 4614 (1,450.55 to 4,341.30 ns), the window of cycles_per_pixel; the locked limits add 3.0 mW to a bank and 0.25 mW to a queue macro | The gated macros draw their steady-state power only there (P1) | `signoff/frc_sampler.toml` |
| The hand-off SPEF is extracted with the sign-off's rules, shift-mode timing models are added, and the LEF is compared with release 1.1's | G1, G4 and the drop-in rule | `mk/handoff.mk`, `flow/handoff*.tcl`, `tests/handoff/` |
| The project's own power run and scan shift simulation check the macro clocks | The locked bench cannot see the gating (P2) | `scripts/power_run.py`, `scripts/scan_shift.py` |

No gate's enable is registered a cycle ahead, because every enable arrives in
time: the enable setup slack at SS is 184.6 ps or more (signoff9).

| Target | Required | Release 2.0 | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, func | >= 0 | +2.1 ps (TNS 0); TT +110.0, FF +156.1 ps | signoff9 |
| Hold at SS / TT / FF, func | >= 0 | +21.6 / +14.6 / +5.1 ps | signoff9 |
| Setup at SS / TT / FF, shift (5 ns), scan_en timed | >= 0 | +1,697 / +1,775 / +1,818 ps | signoff9 |
| Hold at SS / TT / FF, shift | >= 0 | +21.6 / +14.6 / +5.1 ps | signoff9 |
| Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps) | met | met in sign-off timing, port skew 20.0 ps at SS (at most 47.1) | signoff9 |
| Sustained throughput | 2 cycles per pixel | 2.0 (cycles_per_pixel) | bench workload run, signoff9 |
| Kernel beat to its output beat | <= 26 cycles | 23 (latency_cycles) | bench latency run, signoff9 |
| Static IR drop per rail | <= 3% | VDD 0.94%, VSS 0.91% | signoff9 |
| SLVT share of cells | <= 28% | 17.2% | own check, signoff9 |
| Outline | 47% at the start, aspect about 1.6, die <= 51,000 um2 | 47.0% at the floorplan, 48.3% routed, aspect 1.601, die 283.932 x 179.010 um = 50,827 um2 (release 1.1's) | floorplan check, signoff9 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | signoff9 |
| DRC, LVS, routing | clean | 0 judged markers in the sampled windows, 0 router violations, LVS clean | signoff9 |
| Cells | TAPS 4 to 5, nearest the estimate | 18,151 synthesized at TAPS = 5, 23,699 placed | signoff9 |
| SRAM clock advance on the register mean | 50 +- 20 ps | 44.7 to 68.0 ps | clock tree check, signoff9 |
| Hold buffers | <= 4,000 | 2,414, 544 of them on SRAM inputs (1.1: 1,410 and 325) | `make sram-hold`, signoff9 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | signoff9 |
| Mutants caught on the locked bench, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff9 |

Power by one method, the project's gate-level power run (`make power-run`) on
both final layouts at the typical corner, with the bounds derived from the
access counts before the 2.0 layout was measured
(`runs/2026-12-22_power_plan.rst`, `runs/2026-12-22_power1.rst`):

| Window | 1.1 total | 2.0 total | 1.1 macros | 2.0 macros | Bound |
|---|---|---|---|---|---|
| Workload steady state, 3,072 cycles | 41.60 mW | 32.22 mW | 24.49 mW | 14.37 mW | macros 14.01 to 15.21 mW, saving >= 8.0 mW: 9.38 mW |
| Idle, 256 cycles | 25.95 mW | 3.36 mW | 23.90 mW | 1.03 mW | macros 1.03 to 2.23 mW, saving >= 20.0 mW: 22.59 mW |

The run also judges what the locked bench cannot see: every macro was clocked
exactly in its access cycles (1,833, 1,806 and 1,797 pulses on the banks of
pairs 0 to 2 and 1,536 on each queue macro), never with ce_in and scan_en
low, and never while idle; the scan shift simulation saw one clean pulse on
every macro at each of the 394 shift edges. Each check failed on its self-test
netlist (a gate's enable tied to 1, a test enable tied to 0). In the sign-off's
IR run each bank's model power on the steady state is 1.835 to 1.901 mW, 4.835
to 4.901 mW with its adder, and each queue macro's 1.591 and 1.599 mW, 1.841
and 1.849 mW with its adder, so every macro is counted at no less than the
specified 4.5 or 1.5 mW. The SRAM figures rest on the kit's abstract,
typical-only macro models and are estimates.

The hand-off views of release 2.0 are built by `make handoff` and read back by
`make handoff-check`, which passed on this layout: the LEF equals release 1.1's
in outline, every signal and supply pin, the SPEF equals the sign-off's
extraction net by net and every end lies within 5 ps of the sign-off's slack,
and the func and shift timing models lie within 1.24 ps (SS) and 0.53 ps (FF)
of the block. The integration notes are in `doc/integration.rst`.

### Open

- The SRAM inputs carry 544 hold buffers against 325 in release 1.1, most in
  front of the queue macros, whose advance is 44.7 and 47.6 ps; the tree spends
  its 30 ps skew bound, and the layout holds 2,414 hold buffers against 1,410.
- Setup at SS closes with 2.1 ps (signoff9); the worst paths are the fill
  port's inputs, which carry two hold cells each.
- 240 nets cross the edge of the abutted pairs 1 and 2 within the macros'
  height, against 130 in release 1.1, because each write-data bit now loads
  channel registers on both sides.
- The kernel-queue macros and their logic are not bound to a region.
- The limits run of the bench fails under the project's own simulator with
  "offset -32 never sent" and passes under the sign-off's. The bench records an
  offset at `offset_seen[6'(offset)]`, an index that keeps the sign, so the
  project's simulator drops the record of every negative offset; the stimulus
  is the same in both (`runs/2026-12-22_limits_sim.rst`, G3). The bench is
  locked in this release; the next release that may change it should record
  the offsets by their six bits and send the extremes as directed beats.
- The sign-off's DRC reads a sample of 105 of the die's 522 windows a draw.
  Three draws (seeds 1 to 3) were clean on the 2.0 layout, which covers at
  most 315 windows, and the rest of the die is unchecked by it (release3).
- The sign-off's RTL check rests 400 of its 14,458 compare points, among them
  the address unit's gated request registers, on 20,000 random cycles instead
  of a proof (signoff9). The project's own equivalence job proves the placed
  netlist in CI.
- The power run's band and its match of the report with the counted edges
  have no self-test of their own; they were seen to fail on the 1.1 layout and
  on a first draft of the run. The clock gates' own power is not shown apart
  from the rest of the clock tree.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance (see the integration notes), and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (review finding C1, which the bench covers functionally).
- The rebuilds of releases 1.0 and 1.1 from their commits cannot compare the
  lock. Release 1.0 keeps the findings that release 1.1 fixed (V2, E6, E1).

## Release 1.1

Release 1.1 is the ECO of one RTL change, made on a copy of the routed 1.0
database, together with the findings of the release review (rows E1 to E6 of
`doc/design_review.rst`).

| Change | Why | Where |
|---|---|---|
| A frame start refuses every frame size of fewer than three tiles, as it refuses a size out of range (ERR_CONFIG set, the frame runs at the previous size) | With frames of one tile a core reset, and with two tiles a second one, could leave the fill three frames ahead of the kernels, which the 2-bit frame numbers read as one behind, so kernels were paired with the pixels of a frame four later (findings V2 and E6, run record `runs/2026-12-21_v2_fail.rst`) | `eco/eco1_size_check.patch`, with the bench, the model and the cases in `eco/eco1_bench.patch` (folded into `rtl/`, `tb/`, `model/` and `tests/cases/` since) |
| scan_en is timed in the shift mode as a tester input, 0 to 1.5 ns on both clocks, in place of case analysis, and a delay cell and a buffer stand behind its port buffer | No mode timed scan_en, and timed it missed hold by 1.1 ps at FF (E1) | `constraints/eco1/`, `flow/eco1/scan_en.tcl` at that commit (the shift constraints are the main line's since) |
| The latency of 22 cycles is traced, both stream heads are made wrong at once in WAIT_FRAME, the hand-off SPEF is compared with the sign-off's timing, and every figure names its run | Findings E2 to E5 | specification, `tb/` (also in the 1.0 bench), `make handoff-check`, this README |

At commit `f3a5529`, `make eco1` applied the patches to a copy of the sources in `build/eco1/src`,
synthesized it with the 1.0 script, read the changed cone from the two
synthesized netlists, and edited a copy of the routed 1.0 database: it added
and removed only the cone's cells, placed them by the cells they connect to
with every other cell locked, routed incrementally and filled again, and
wrote DEF, GDS and netlist to `build/eco1`. The same machinery, made generic,
is `make eco-change` on the main line (`flow/eco_change/README.rst`). Its sign-off configuration
included the locked limits of that time and froze ports, pins, pin order, outline,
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
| SLVT share of cells | <= 28% | 13.2% | own check, release2 |
| Die area | <= 51,000 um2 | 50,827 um2 (outline of 1.0, frozen) | release2 |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | release2 |
| Cells | TAPS 4 to 5 | 18,227 synthesized at TAPS = 5 | release2 |
| Power in the workload | (estimate) | 49.2 mW | release2 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | release2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release2 |

"release2" is the whole `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit `f3a5529` (`runs/2026-12-21_release2.rst`). The ECO's own
sign-off with `--record` in the working build, on the same layout (DEF sha256
d6711c39), gave the same figures, which `runs/signoff.csv` held at that commit
(`runs/2026-12-21_eco1_func.rst`). The views of release 1.1 were
written by `make handoff-eco1` at that commit into `build/handoff_eco1/` (the same files and
sizes as those of release 1.0 below) and read back by `make handoff-check-eco1`.
The read-back passed: ports, supply pins, outline and SRAM abstracts in the LEF
and the GDS, a netlist that links with its 16 chains, the models within
1.39 ps (SS) and 0.58 ps (FF) of the block, and the block timed on the
hand-off SPEF within the derived tolerances of the sign-off's slack at every
one of its ends, in both modes at SS and FF (`runs/2026-12-21_handoff3.rst`).


## Release 1.0

Release 1.0 is commit `a419d46`, rebuilt and signed off from that commit by
`make release-1.0`. Its RTL was frozen at commit `21b29d2` and
changed after that for two reasons: clock gating of every datapath stage
(requirement: clock gating throughout) in `0f76b61` and `f085e1d`, and a
constant-index window select in the bank pair (`6813a21`), found by the
equivalence job. It was frozen again at `f085e1d`.

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it, with an empty build folder, gave **SIGNOFF PASS** with the
release bars (29 checks passed, lock and record included), and every own
check passed (`runs/2026-12-21_release1.rst`). Its figures equal signoff7's:
setup +19.0 ps at SS, hold +5.8 ps at FF, die 283.932 by 179.010 um
(50,827 um2), IR drop 0.82% and 0.65%, 49.2 mW on the workload.

The views for chip integration were built from that layout by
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
`doc/integration.rst`. 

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
| Power in an idle stretch | (estimate) | 25.9 mW (28.7 mW before the gating), 23.9 mW of it in the macros | idle power run of that commit, signoff7 |
| Coverage of lines and branches | >= 90% | 99.3% / 98.8% | signoff7 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff7 |

The figures of this table come from signoff7, the whole sign-off that `make
signoff SIGNOFF_FLAGS=--record` ran in a clean worktree with an empty build
folder, on the RTL and flow of commit `189ab86`, recorded in
`runs/2026-12-21_signoff7.rst`. signoff8 gave the same figures on the same
layout rebuilt at commit `ce743d3` (`runs/2026-12-21_signoff8.rst`).

## Using the repository

You need the sign-off command `signoff` (this project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, KLayout, Verilator, Icarus
Verilog, Python 3 and the ASAP7 platform under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools, their versions and which of them
runs each step are listed in [tools/README.rst](tools/README.rst). Build
results go to `build/`.

| Command | What it does |
|---|---|
| `bash tests/run.sh` | The test command, which CI runs after installing what it needs: the model self-test and case check, the documents, the sign-off's lock, design, bench, coverage and mutants checks, the four-state reset check, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF, and the floorplan and scan check |
| `make place` | Synthesis, floorplan, global placement, scan stitching, spare cell islands and placed timing |
| `make layout` | Clock tree, routing, ECO and the GDS of the main line's layout in `build/flow/` |
| `make signoff` | Everything from a clean checkout: the layout, its sign-off run and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make checks` | The own checks of the final layout: four-state reset, scan shift with the macro clock check, SLVT, clock trees, floorplan, spare islands, gated share, power run and every self-test |
| `make power-run` | Gate-level power of a layout (`POWER_LAYOUT`) in the workload's steady state and an idle stretch, with the macro clock checks; `POWER_MODE=measure` for a layout without macro clock gates, `POWER_REFERENCE` for the saving against another run |
| `make sram-hold` | Hold buffers in front of the SRAM inputs of a layout (`SRAM_HOLD_LAYOUT`) |
| `make handoff`, `make handoff-check` | The views for chip integration in `build/handoff/`, and their read-back against the block, its sign-off and release 1.1's LEF |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst` |
| `make release-1.0`, `make release-1.1` | Rebuild and sign off an earlier release from its release commit |
| `make eco-change` | A functional ECO on the routed layout from the patches `eco/$(ECO)_*.patch` (`flow/eco_change/README.rst`) |
| `python3 -m model.test_model` | The reference model's self-test |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench (twelve runs, locked) and the open list `tb/pending` |
| `tests/` | Generated cases (locked), benches of the own checks, the power run's benches, the hand-off reference LEF of release 1.1 and the checks' bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, spare islands, clock tree, routing, ECO and GDS stages, hand-off views, and in `eco_change/` the functional ECO |
| `mk/` | Make fragments of the hand-off views, the ECO, the power run and the release rebuilds |
| `scripts/` | The project's own checks, the power run, and the changed-cone and design-description scripts of the ECO |
| `signoff/` | Sign-off configuration, the specification's limits and the template of an ECO's configuration |
| `doc/` | Specification, interface, integration notes, design review and layout pictures |
| `runs/` | Table and records of the layout runs, and `signoff.csv` |
| `tools/` | Everything that names a particular tool |
