# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, with core_clk at 1.2 GHz (833 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

Release 4.0 builds the block in two parts from the same RTL, testbench,
constraints and flow. The standard part, `frc_sampler`, is release 3.1's
layout, 283.9 by 179.0 um. The compact part, `frc_sampler_compact`, is the
same design on a die of the same width and 157.1 um height (44,617 um²), for a
slot of at most 157.4 um. Release 2.2 remains the 1.0625 GHz (941 ps) part,
and `make release-2.2` rebuilds it from its commit.

![Routed layouts of the standard part (left) and the compact part (right), at one scale](doc/parts.png)

In both parts the six bank macros stand in a row under the fill port on the
north edge, in three pairs facing 20 um channels, and the two kernel-queue
macros face each other at the west end of the south band. Everything from the
north edge to the bank row's south edge, and every pin's edge and order, is
the same in both. The compact part's south band is 58.8 um high instead of
80.7 um, its queue pair stands 5 um off the south edge, and its west and east
pins are spread over the lower band. Signals route on M2 to M7, and the supply
mesh is on M8 and M9. `make picture` draws a part's picture from its final
DEF, and `make parts-picture` puts both side by side.

## Current release

Release 4.0 adds the compact part and keeps release 3.1 as the standard part.
Both parts were signed off from the committed sources with
`SIGNOFF_FLAGS=--record`, and every own check of each layout passed. The
pending lists are empty.

- The compact part gave **SIGNOFF PASS frc_sampler_compact** with 29 checks
  passed (run [signoff14](runs/2026-12-23_signoff14.rst), on the sources of
  commit `af5964d`, final DEF 071a731c). Its floorplan was judged at global
  route first (run [compact_fp](runs/2026-12-23_compact_fp.rst)), and four
  attempts at its tree, routing and ECO are in
  [compact_attempts](runs/2026-12-23_compact_attempts.rst).
- The standard part's floorplan, placed and final DEFs are release 3.1's
  (7b2f0896, 6d11efd0, fdf8fda6) after every change of release 4.0 (run
  [standard40](runs/2026-12-23_standard40.rst)), so its figures are those of
  release 3.1's sign-off, run [signoff13](runs/2026-12-23_signoff13.rst).
- The compact part's hand-off views carry the cell name
  `frc_sampler_compact` and read back equal to its sign-off at every end.
  Both parts' LEF and Liberty read into one session, and both GDS merged,
  stay two cells (`make two-parts`). The integration figures of each part
  come from its own layout, and the integration notes give the compact
  part's outline and pins. The trial metal-only change passes its frozen
  check and equivalence on the compact layout, with its clock gate moved to
  the clock leaf beside the spare island (runs
  [handoff_compact](runs/2026-12-23_handoff_compact.rst) and
  [trial_compact](runs/2026-12-23_trial_compact.rst)).

| Target | Required | Standard part (signoff13) | Compact part (signoff14) |
|---|---|---|---|
| Die | standard: 2.2's outline, <= 51,000 um²; compact: <= 44,700 um², 283.9 um wide | 50,827 um², 283.9 x 179.0 um | 44,617 um², 283.9 x 157.1 um |
| Pins | 2.2's edges and order; compact: north and south pins at 3.1's x | 2.2's pins | 3.1's edges, order and north/south x |
| Setup WNS at SS, func, OCV and uncertainty | >= 0 at 833 ps | +1.2 ps (TT +62.4, FF +90.2) | +0.7 ps (TT +62.2, FF +92.3) |
| Hold WNS at SS, TT, FF, func / shift | >= 0 | +15.6, +8.2, +1.8 / +20.4, +17.4, +7.0 ps | +20.9, +8.3, +2.0 / +16.5, +15.7, +8.3 ps |
| Port registers from the core_clk mean, every corner | within 41.7 ps, each branch near its offset | every branch within 15 ps of its offset | every branch within 15 ps of its offset |
| Skew outside the port branches; insertion delay | 47 ps; 330 ps | 30.6 / 24.5 / 24.9 ps; 320.9 ps | 27.8 / 24.7 / 23.5 ps; 316.9 ps |
| SRAM clock advance; SRAM clock gates | 50 +- 20 ps; within 3 um | 40.3 to 63.2 ps; 1.74 to 2.91 um | 36.9 to 51.7 ps; 1.76 to 1.83 um |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | 23, 2.0 |
| SLVT share | <= 28% | 15.4% | 15.8% |
| Static IR drop, macros at 5.08 / 1.69 mW | <= 3% | 1.03% | 1.77% |
| Hold buffers by class | counted; compact <= 2,352 | 2,352 (run [holds31](runs/2026-12-23_holds31.rst)) | 2,025 |
| Utilization of the core by cells and macros | measured | 49.3% | 56.2% |
| Workload power at 1.2 GHz (idle) | reported | 38.572 mW (3.917 mW) | 38.100 mW (3.553 mW) |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean (DRC on sampled windows) |

The hold buffers are counted by class from each final netlist with `make
hold-classes`. A hold buffer is a cell that hold repair added (named `hold*`),
counted under the first of these that its fan-in and fan-out cones meet: a
data port, an SRAM input, a register on either side, a test port.

| Class | Standard | Compact |
|---|---|---|
| fill inputs | 1,092 | 1,013 |
| kern inputs | 174 | 167 |
| axil inputs | 32 | 32 |
| out_tready | 2 | 4 |
| scan_en | 6 | 0 |
| SRAM inputs | 434 | 310 |
| register to register, data | 202 | 195 |
| register to register, scan inputs only | 410 | 304 |
| Total | 2,352 | 2,025 |

Most register-to-register data buffers stand between the fill entries and the
tile loader: the fill entries' branches are aimed at the register mean, and
the tile loader's registers stand a few picoseconds after it. The rest follow
plain skew of a few picoseconds, and a few follow the delay levels above early
leaves. No SRAM tap makes any of them.

The sign-off's RTL check leaves 212 of its 15,970 compare points on the
standard part and 199 on the compact part to 20,000 random cycles instead of a
proof, all of them next states of registers that hold products or sums in the
filters and the blender (401 of 14,467 in release 2.2). The project's
equivalence proves the RTL equal to the synthesized netlist at every output and
macro input, and that netlist equal to the final one register by register, but
no full proof pairs these registers with the RTL registers of their names (run
[rtl_points](runs/2026-12-23_rtl_points.rst), `make rtl-points`).

Release 4.0 is commit `e148408`. Two fresh clones of it beside the lock, each
with an empty build folder, gave **SIGNOFF PASS frc_sampler** and **SIGNOFF
PASS frc_sampler_compact** with `make signoff SIGNOFF_FLAGS=--release` (30
passed each, lock and record among them), the final DEFs fdf8fda6 and
071a731c, and every own check of both parts passing. CI passed 13 of 13 steps
on that commit (run [release8](runs/2026-12-23_release8.rst)). The figures
above come from signoff13 and signoff14.

Release 3.1 (commit `ba41836`) is the first signed-off layout at 833 ps, and
release 3.0 (commit `9d2a46b`) missed setup at SS by 22.0 ps. The release notes
give every release.

## Building and testing

You need the project's sign-off command `signoff`, whose SIGNOFF PASS alone
signs a layout off, and OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/](tools/README.rst). Build results go to `build/`.

The test command is `bash tests/run.sh`, which CI (`.ci/run`) calls after
installing what it needs. It runs the model self-test and case check, the
documents, the sign-off's lock, design, bench, coverage and mutants checks,
the bench's twelve runs in the project's simulator with the self-test of
those runs,
the four-state reset check, the self-test of the settings readers, the flow
through global placement, equivalence of the placed netlist, the early
sign-off on the placed DEF, and the floorplan and scan check.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, global placement, scan stitching and placed timing |
| `make layout` | Clock tree, routing, ECO and the GDS of the main line's layout in `build/flow/` |
| `make signoff` | Everything from a clean checkout: synthesis, the layout to GDS, the sign-off run and the own checks of the layout (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make checks` | The own checks of the final layout: four-state reset, scan shift with the macro clock check, SLVT, clock trees, SRAM clock gates, floorplan, spares, gated share, power run and every self-test |
| `make power-run` | Gate-level power of a layout (`POWER_LAYOUT`) in the workload's steady state and an idle stretch, with the macro clock checks. `POWER_MODE=measure` measures a layout without macro clock gates, `POWER_REFERENCE` gives the saving against another run, and `POWER_BOUNDS` judges each class of cells against its bound. |
| `make check-spares` | The spare islands of the final layout, with their mix and ties, and the distance from every logic cell to the nearest island (at most 40 um) |
| `make sram-hold` | Hold buffers in front of the SRAM inputs of a layout (`SRAM_HOLD_LAYOUT`), and the hold slack of each SRAM input at FF on the flow's extraction in `build/sram_hold/` |
| `make sram-hold-gap` | The hold slack of each SRAM input at FF in the flow against the sign-off's (`make sram-hold`, then `make signoff-slack`), failing where the gap exceeds the SRAM hold margin less the 5 ps kept for the chip |
| `make port-branches` | The arrival of each port's registers against the register mean at SS, TT and FF, the hold cells on each port's inputs and the port slacks (`PORT_DB`, by default the clock tree stage's database) |
| `make hold-classes` | The hold buffers of the final layout in `$(FLOW_BUILD)` by class (port group, SRAM input, register to register by launch and capture unit), and the clock arrivals at the registers on either side of the register-to-register ones at FF and SS, in `reports/hold_classes.txt` |
| `make release-2.2` and the other release targets | See Rebuilding a release |
| `make sram-gates` | The distance of each SRAM clock gate from its macro's clock pin in `build/flow/reports/sram_gates.txt`, failing beyond 3 um (`SRAM_GATES_DB` for another database than the final one) |
| `make handoff`, `make handoff-check` | The views for chip integration in `build/handoff/`, and their read-back against the block, its sign-off and release 1.1's LEF (for the compact part its width, pin edges, layers and order) |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst` (`doc/integration_figures_compact.rst` for the compact part), with the spares in use and left (`INTEGRATION_USED_SPARES` for a changed layout) |
| `make eco-change` | A functional ECO on the routed layout from the patches `eco/$(ECO)_*.patch` (see Functional ECO in `flow/eco_change/`) |
| `make metal-change` | Applies the pin reconnections of a metal-only change (`METAL_PATCH`) to a copy of a routed layout (`METAL_BASE`) in `METAL_OUT`, with no cell added, removed, moved or resized. `make metal-change-config` writes its sign-off configuration from `signoff/metal_template.toml.in`. |
| `make bench-sim`, `make eco-change-bench-sim` | The testbench's runs in the project's simulator, from the main line's sources or from the patched copy of a change (`ECO`), with `make bench-sim-selftest` for the check's bad inputs |
| `make fill-window` | Each fill end's slack, hold cells and clock against the reference register of a layout (`WINDOW_LAYOUT`) per corner and mode, on the sign-off's parasitics and the flow's extraction, and their summary by class in `build/window/summary.txt` |
| `make congestion` | Global route of the placed design without repair, to judge a floorplan: crowded places, each region's track use by layer, the nets across the queue columns, a map of M2 and M4 use and where each unit stands, in `reports/congestion/` |
| `make rtl-points` | The sign-off RTL check's compare points of a part, proved or left to random cycles, by register family |
| `make two-parts` | Both parts' hand-off LEF and Liberty read into one session and both GDS merged, failing unless they stay two cells |
| `make settings-selftest` | Both settings readers on the bad inputs in `tests/settings/` and on both parts' folders |
| `make parts-picture` | The picture of both parts at one scale in `doc/parts.png` |
| `make docs` | Renders the documents in `doc/`, with warnings as errors |
| `python3 -m model.test_model` | The reference model's self-test |

## Parts

The block comes in two parts with the same RTL, testbench, constraints and
flow scripts. Their settings differ in the core's height, the queue pair's
height in the south band, the buffer at each SRAM clock tap (BUFx8 on the
standard part, BUFx12 on the compact part, whose taps are about 170 um from
the SRAMs), whether the SRAM clock gates are stood on their sites before the
other cells are legalized, and the floorplan check's outline targets. The make variable `PART` chooses the part, and `standard` is
the default, so every command above builds the standard part as before.

| | `PART=standard` | `PART=compact` |
|---|---|---|
| Part name (configuration, record, hand-off cell) | `frc_sampler` | `frc_sampler_compact` |
| Core, die | 279.612 x 174.690 um, 283.932 x 179.010 um | 279.612 x 152.82 um, 283.932 x 157.14 um (566 rows) |
| Settings | `flow/settings/standard/` | `flow/settings/compact/` |
| Sign-off configuration | `signoff/frc_sampler.toml` | `signoff/frc_sampler_compact.toml` |
| Build folder | `build/` | `build/compact/` |

For example, `make signoff PART=compact` synthesizes in `build/compact/`,
lays out the compact part and signs it off with its own configuration and
checks. Each settings folder is complete, and the stages read no other. The
two configurations share `signoff/frc_sampler_shared.toml` and include their
own locked limits. The floorplan check reads its outline targets from the
part's `checks.tcl`, and keys its rows of `signoff/pending` by the part's name
(for example `frc_sampler_compact.floorplan_utilization`), so that a row of
one part never affects the other.

Settings files hold only comments, blank lines and plain assignments
`set NAME VALUE`, with one braced or plain word as the value. The flow reads
them with `read_settings` in `flow/read_settings.tcl` from the folder in
`FLOW_SETTINGS`, and the scripts with `scripts/flow_settings.py`. Both stop
with the file and line on anything else, and `make settings-selftest` shows
both failing on the bad inputs in `tests/settings/`.

## Open

- Setup at SS passes by 1.2 ps on the standard part (fill_tvalid to the valid
  register) and by 0.7 ps on the compact part (fill_tdata[2] to its entry).
  The fill inputs take whole delay cells, and the port branches are aimed on
  estimates and land within about 10 ps of their offsets, so a new layout can
  miss by a few picoseconds. On the compact part the first fill entry branch
  stands 13.3 ps after the mean, within 1.7 ps of the clock tree check's
  tolerance. The designed wire of the plan, whose delay grows less at SS, was
  budgeted but not built (runs [window31](runs/2026-12-22_window31.rst),
  [cells31](runs/2026-12-22_cells31.rst) and
  [compact_attempts](runs/2026-12-23_compact_attempts.rst)).
- The SRAM-input hold margin of 14 ps covers the widest gap of 6.78 ps measured
  between the flow and the sign-off, whose cause is the flow's own extraction
  and was not removed (run [sram_lock](runs/2026-12-22_sram_lock.rst)).
- The tester's edge accuracy of +-0.25 ns in the specification's test
  procedure is the project's figure for the test floor, not a tester's data
  sheet (run [shift_window](runs/2026-12-22_shift_window.rst)).
- The sign-off's DRC reads a sample of the die's windows, so a zero covers that
  sample only. The SRAM figures rest on the kit's typical-only abstract models
  and are estimates. The release rebuilds cannot compare the lock.
- The compare points that the sign-off's RTL check leaves to random cycles
  (212 on the standard part, 199 on the compact part) are matched to the RTL
  registers of their names by those cycles only.

The release notes give each item with its figures and runs.

## Rebuilding a release

Each release can be rebuilt and signed off from its release commit. The
target exports the commit with `git archive` into `build/release-X/src` and
runs that commit's own `make signoff SIGNOFF_FLAGS=--release` there, with the
thread counts given on the command line (for example `NUM_THREADS=4
LONG_THREADS=4 SIGNOFF_JOBS=4`). The export does not stand beside the lock, so
its lock check is not applicable.

| Command | Commit | Last rebuild |
|---|---|---|
| `make release-1.0` | `a419d46` | Not run. Its sign-off runs with 8 jobs whatever `SIGNOFF_JOBS` says. |
| `make release-1.1` | `f3a5529` | SIGNOFF PASS for both configurations, DEFs 59131ce7 and d6711c39 as released (run [rebuild11](runs/2026-12-22_rebuild11.rst)) |
| `make release-2.0` | `3dc5f25` | SIGNOFF PASS, DEF 4fca67a1 as released (run [rebuild20](runs/2026-12-22_rebuild20.rst)) |
| `make release-2.1` | `f1f4201` | SIGNOFF PASS, DEF c5892ec6 as released (run [rebuild21](runs/2026-12-22_rebuild21.rst)) |
| `make release-2.2` | `a5a86a1` | SIGNOFF PASS for frc_sampler_eco2, DEFs c5892ec6 (2.1 base) and af9faee4 as released, both compared by the target (run [rebuild22b](runs/2026-12-22_rebuild22b.rst)) |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench of release 2.2, locked (twelve runs), and the open list `tb/pending` |
| `tests/` | Generated cases (locked), the sign-off's fault patches, benches of the own checks, the power run's benches and bounds, the hand-off reference LEF of release 1.1 and the checks' bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, spare islands, clock tree, routing, ECO and GDS stages, hand-off views, the metal-only change, in `eco_change/` the functional ECO and in `settings/` the settings of each part |
| `mk/` | Make fragments of the hand-off views, the ECO, the metal-only change, the power run, the fill window, the simulator runs of the bench and the release rebuilds |
| `scripts/` | The project's own checks, the power run, the changed-cone and design-description scripts of the ECO, and the patch check of the metal-only change |
| `signoff/` | Sign-off configurations of both parts with their shared include, the specification's limits and the templates of the configurations of an ECO and of a metal-only change |
| `doc/` | Specification, interface, integration notes, design review, release notes and layout pictures |
| `runs/` | Table and records of the layout runs, and `signoff.csv` |
| `tools/` | Everything that names a particular tool |
