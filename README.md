# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros. Release 3.1, the part of the faster bin, runs
core_clk at 1.2 GHz (833 ps) and its AXI4-Lite registers on cfg_clk at half
that rate. Release 2.2 is the 1.0625 GHz (941 ps) part, with the same function,
registers, ID, ports and outline, and `make release-2.2` rebuilds it from its
commit.

![Routed layout of release 3.1](doc/layout.png)

The block is 283.9 by 179.0 um, with the macros and pins of release 2.2. The
six bank macros stand in a row under the fill port on the north edge, in three
pairs facing 20 um channels, and the two kernel-queue macros face each other
at the west end of the south band. The fill, kernel and output handshake
registers with their reset copies stand in regions at their pins, and each
port's registers ride clock branches of their own. Signals route on M2 to M7,
and the supply mesh is on M8 and M9. `make picture` draws the picture from the
final DEF.

## Current release

Release 3.1 closes the fill port of release 3.0 at 833 ps on the same function,
outline, macros and pins. The fill entries stand at the register mean and their
inputs' hold is repaired last, on extracted wires, with the SLVT buffer of least
SS to FF delay ratio to a 2 ps margin measured from the flow-to-sign-off gap
(runs [window31](runs/2026-12-22_window31.rst) and
[cells31](runs/2026-12-22_cells31.rst)). The tree's early leaves take delay
levels, the port branches are aimed again on extracted wires, the SRAM clocks
take delay buffers at their taps, and the scan shift constraints follow the
tester's stated window. `make signoff` builds the layout from the committed
sources and signs it off. With `SIGNOFF_FLAGS=--record` it gave **SIGNOFF PASS
frc_sampler** with 29 checks passed, and every own check of the layout passed
(run [signoff13](runs/2026-12-23_signoff13.rst), on the sources of commit
`06d3bd2`, final DEF fdf8fda6). The pending list `tb/pending` is empty. The
hand-off views read back equal to the sign-off at every end, the integration
figures come from this layout, and the trial metal-only change on it passes
its frozen check and equivalence (runs [handoff8](runs/2026-12-23_handoff8.rst)
and [trial31](runs/2026-12-23_trial31.rst)). Release 3.1 is commit `ba41836`. A
fresh clone of it beside the lock, with an empty build folder, gave **SIGNOFF
PASS frc_sampler** with `make signoff SIGNOFF_FLAGS=--release` (30 passed, lock
and record among them), the same final DEF and every own check passing, and CI
passed 11 of 11 steps (run [release7](runs/2026-12-23_release7.rst)). The
figures below come from signoff13.

| Target | Required | Release 3.1 | Run |
|---|---|---|---|
| Setup WNS at SS, func, OCV and uncertainty | >= 0 at 833 ps | +1.2 ps (TT +62.4, FF +90.2) | [signoff13](runs/2026-12-23_signoff13.rst) |
| Hold WNS at SS, TT, FF, func / shift | >= 0 | +15.6, +8.2, +1.8 / +20.4, +17.4, +7.0 ps | signoff13 |
| Hold cells on fill input paths | counted and reported | 1,092 (1,091 BUFx6f_ASAP7_75t_SL) | signoff13 |
| fill_tready at SS, both launch points | >= 0 | +60.0 ps at the sign-off (flow: +30.3 from the ready register, +26.8 from the reset copy) | signoff13 |
| Port registers from the core_clk mean, every corner | within 41.7 ps, each branch near its offset | every branch within 15 ps of its offset; fill entries -9.2 to +1.8 ps at SS | signoff13 |
| Skew outside the port branches; insertion delay | 47 ps, 330 ps | 30.6 / 24.5 / 24.9 ps at SS / TT / FF; 320.9 ps at SS | signoff13 |
| SRAM clock advance | 50 +- 20 ps | 40.3 to 63.2 ps | signoff13 |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | signoff13 |
| SLVT share | <= 28% | 15.4% | signoff13 |
| Static IR drop, macros at 5.08 / 1.69 mW | <= 3% | 1.03% | signoff13 |
| Die, outline and pins | 2.2's outline, <= 51,000 um2, same edges and order | 50,827 um2, outline and pins of 2.2 | signoff13 |
| SRAM clock gates | within 3 um of the clock pin | 1.74 to 2.91 um | signoff13 |
| Workload power at 1.2 GHz | reported | 38.572 mW (idle 3.917 mW) | signoff13 |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | signoff13 |

Release 3.0 (commit `9d2a46b`) is the first layout at 833 ps and is not signed
off: setup at SS missed by 22.0 ps on the fill inputs. The release notes give
every release.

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
| `make docs` | Renders the documents in `doc/`, with warnings as errors |
| `python3 -m model.test_model` | The reference model's self-test |

## Parts

The block comes in two parts with the same RTL, testbench, constraints and
flow scripts. They differ in the core's height and the floorplan check's
outline targets. The make variable `PART` chooses the part, and `standard` is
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

- Setup at SS passes by 1.2 ps, on fill_tvalid to the valid register. The
  fill inputs take whole delay cells, and the handshake registers' branch is
  aimed on estimates and lands within about 10 ps of its offset, so a new
  layout can miss by a few picoseconds. The designed wire of the plan, whose
  delay grows less at SS, was budgeted but not built (runs
  [window31](runs/2026-12-22_window31.rst) and
  [cells31](runs/2026-12-22_cells31.rst)).
- The SRAM-input hold margin of 14 ps covers the widest gap of 6.78 ps measured
  between the flow and the sign-off, whose cause is the flow's own extraction
  and was not removed (run [sram_lock](runs/2026-12-22_sram_lock.rst)).
- The tester's edge accuracy of +-0.25 ns in the specification's test
  procedure is the project's figure for the test floor, not a tester's data
  sheet (run [shift_window](runs/2026-12-22_shift_window.rst)).
- The sign-off's DRC reads a sample of the die's windows, so a zero covers that
  sample only. The SRAM figures rest on the kit's typical-only abstract models
  and are estimates. The release rebuilds cannot compare the lock.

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
