# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout of the current release](doc/layout.png)

The block is 283.9 by 179.0 um. The six bank macros stand in a row under the
fill port on the north edge, in three pairs facing 20 um channels, with pairs
1 and 2 back to back. The two kernel-queue macros face each other at the west
end of the south band. Each pair's channel registers and macro clock gates are
placed in its channel, and the clock and hold buffers that the tree and its
repairs put there join them. Twenty-one islands of spare cells keep every
logic cell within 40 um of a spare.
Signals route on M2 to M7, and the supply mesh is on M8 and M9. `make picture`
draws the picture from the final DEF.

## Current release

Release 2.1 is commit `f1f4201` (tag `release-2.1`). It is a new layout of the release 2.0
RTL. A shallower clock tree gives back the setup margin, clock insertion and
hold buffers that release 2.0 lost, and 21 islands of spare cells are placed
for later changes in the metal layers alone. The sign-off of its layout, final
DEF sha256 c5892ec6, gave **SIGNOFF PASS** with the record renewed (run
[signoff10](runs/2026-12-22_signoff10.rst)). A fresh clone of the release
commit beside the lock gave **SIGNOFF PASS** with the release bars (29
checks, lock and record included) and the same DEF, every own check passed,
and CI passed 9 of 9 steps (run [release4](runs/2026-12-22_release4.rst)). The
changes, every target and the earlier releases are in the
[release notes](doc/release_notes.rst).

| Target | Required | Release 2.1 | Run |
|---|---|---|---|
| Setup at SS, func | >= 0, +15 ps for this release | +17.3 ps (TNS 0) | [signoff10](runs/2026-12-22_signoff10.rst) |
| Hold, worst corner (FF) | >= 0 | +2.3 ps | signoff10 |
| Hold buffers, all and on SRAM inputs | <= 1,410 and 325 | 1,315 and 33 | signoff10 |
| Mean register insertion of core_clk at SS | <= 330 ps | 306.2 ps | signoff10 |
| Throughput | 2 cycles per pixel | 2.0 | signoff10 |
| Kernel beat to its output beat | <= 26 cycles | 23 | signoff10 |
| Static IR drop | <= 3% | 1.12% | signoff10 |
| Die area | <= 51,000 um2 | 50,827 um2 | signoff10 |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | signoff10 |
| Power, workload steady state and idle | below release 2.0's 32.22 mW | 31.04 mW, 2.90 mW | [power3](runs/2026-12-22_power3.rst) |

## Building and testing

You need the project's sign-off command `signoff`, whose SIGNOFF PASS alone
signs a layout off, and OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/](tools/README.rst). Build results go to `build/`.

The test command is `bash tests/run.sh`, which CI (`.ci/run`) calls after
installing what it needs. It runs the model self-test and case check, the
documents, the sign-off's lock, design, bench, coverage and mutants checks,
the release 2.2 model and bench from the patched copy, in the sign-off and
in the project's simulator, with the self-test of the simulator runs,
the four-state reset check, the flow through global placement, equivalence of
the placed netlist, the early sign-off on the placed DEF, and the floorplan
and scan check.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, global placement, scan stitching and placed timing |
| `make layout` | Clock tree, routing, ECO and the GDS of the main line's layout in `build/flow/` |
| `make signoff` | Everything from a clean checkout: the layout, its sign-off run and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make checks` | The own checks of the final layout: four-state reset, scan shift with the macro clock check, SLVT, clock trees, floorplan, spares, gated share, power run and every self-test |
| `make power-run` | Gate-level power of a layout (`POWER_LAYOUT`) in the workload's steady state and an idle stretch, with the macro clock checks. `POWER_MODE=measure` measures a layout without macro clock gates, `POWER_REFERENCE` gives the saving against another run, and `POWER_BOUNDS` judges each class of cells against its bound. |
| `make eco2-checks` | The own checks of the release 2.2 layout in `build/eco2/layout` with its used spares (`eco/eco2_spares.txt`), the four-state, scan and power checks from the patched copy |
| `make check-spares` | The spare islands of the final layout, with their mix and ties, and the distance from every logic cell to the nearest island (at most 40 um) |
| `make sram-hold` | Hold buffers in front of the SRAM inputs of a layout (`SRAM_HOLD_LAYOUT`) |
| `make handoff`, `make handoff-check` | The views for chip integration in `build/handoff/`, and their read-back against the block, its sign-off and release 1.1's LEF. `HANDOFF_LAYOUT=build/eco2/layout` takes the views of the release 2.2 layout into `build/handoff_eco2/`. |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst`, with the spares in use and left. With `HANDOFF_LAYOUT=build/eco2/layout` it reads the list of used spares `eco/eco2_spares.txt` (`INTEGRATION_USED_SPARES`) and stops when the list does not match the layout. |
| `make eco-change` | A functional ECO on the routed layout from the patches `eco/$(ECO)_*.patch` (see Functional ECO in `flow/eco_change/`) |
| `make metal-change` | Applies the pin reconnections of a metal-only change (`METAL_PATCH`) to a copy of a routed layout (`METAL_BASE`) in `METAL_OUT`, with no cell added, removed, moved or resized. `make metal-change-config` writes its sign-off configuration from `signoff/metal_template.toml.in`. |
| `make bench-sim`, `make eco-change-bench-sim` | The testbench's runs in the project's simulator, from the main line's sources or from the patched copy of a change (`ECO`), with `make bench-sim-selftest` for the check's bad inputs |
| `make docs` | Renders the documents in `doc/`, with warnings as errors |
| `python3 -m model.test_model` | The reference model's self-test |

## Open

- Setup at SS closes with 17.3 ps, 2.3 ps above this release's bound. The
  worst path runs from fill_tdata[208] through two HB3 delay cells that the
  fill inputs need for hold at FF (H2, traced but not removed).
- Hold at FF closes with 2.3 ps, at the write data of bank A0.
- The power run misses its bound for the hold buffers off the SRAM inputs by
  2.5 uW, while the hold buffers together and the total are well inside their
  bounds (run [power3](runs/2026-12-22_power3.rst)).
- The SRAM clock taps are sensitive to small changes of placement. Two tries
  moved SRAMs out of their 50 +- 20 ps band (run
  [tree2](runs/2026-12-22_tree2.rst)), and four SRAM clock gates stand 8 to
  16 um from their macro.
- 243 nets cross the edge of the abutted pairs 1 and 2 (130 in release 1.1).
- The kernel-queue macros and their logic are not bound to a region.
- The limits run of the bench fails under the project's own simulator, which
  drops the record of every negative offset, and passes under the sign-off's
  (run [limits_sim](runs/2026-12-22_limits_sim.rst), G3 and H6). The bench is
  locked.
- The sign-off's DRC reads 105 of the die's 522 windows a draw, and does not
  name them. Eleven draws on the release layout passed (run
  [drc21](runs/2026-12-22_drc21.rst)), and the windows that none read are
  unchecked by it.
- The sign-off's RTL check rests 401 of its 14,458 compare points on random
  cycles instead of a proof (signoff10). The project's own equivalence job
  proves the placed netlist in CI.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (C1).
- The release rebuilds cannot compare the lock. Release 1.0 keeps
  the findings that release 1.1 fixed (V2, E6, E1).
- The SRAM figures rest on the kit's typical-only abstract models and are
  estimates.
- A spare flop clocked behind a spare clock gate is the last register of
  core_clk. On the trial metal-only change it raised core_clk's skew from
  24.7 ps to 50.6 ps, above the own check's 47 ps (run
  [checks22](runs/2026-12-22_checks22.rst)).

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

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench (twelve runs, locked) and the open list `tb/pending` |
| `tests/` | Generated cases (locked), benches of the own checks, the power run's benches and bounds, the hand-off reference LEF of release 1.1 and the checks' bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, spare islands, clock tree, routing, ECO and GDS stages, hand-off views, the metal-only change, and in `eco_change/` the functional ECO |
| `mk/` | Make fragments of the hand-off views, the ECO, the metal-only change, the power run and the release rebuilds |
| `scripts/` | The project's own checks, the power run, the changed-cone and design-description scripts of the ECO, and the patch check of the metal-only change |
| `signoff/` | Sign-off configuration, the specification's limits and the templates of the configurations of an ECO and of a metal-only change |
| `doc/` | Specification, interface, integration notes, design review, release notes and layout pictures |
| `runs/` | Table and records of the layout runs, and `signoff.csv` |
| `tools/` | Everything that names a particular tool |
