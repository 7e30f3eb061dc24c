# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros. Release 3.0, the part of the faster bin, runs
core_clk at 1.2 GHz (833 ps) and its AXI4-Lite registers on cfg_clk at half
that rate. Release 2.2 is the same function, registers, ID, ports and outline
at 1.0625 GHz (941 ps), and `make release-2.2` rebuilds it from its commit.

![Routed layout of release 3.0](doc/layout.png)

The block is 283.9 by 179.0 um, with the macros and pins of release 2.2. The
six bank macros stand in a row under the fill port on the north edge, in three
pairs facing 20 um channels, and the two kernel-queue macros face each other
at the west end of the south band. The fill, kernel and output handshake
registers with their reset copies stand in regions at their pins, and each
port's registers ride clock branches of their own. Signals route on M2 to M7,
and the supply mesh is on M8 and M9. `make picture` draws the picture from the
final DEF.

## Current release

Release 3.0 is a new layout of the release 2.2 function for core_clk at 833
ps. Its sources fold release 2.2 into the main line, re-time the filters, the
blender and the address unit within their stages (latency still 23 cycles),
and give the ports their own clock branches. `make signoff` builds the layout
from the committed sources and signs it off. With `SIGNOFF_FLAGS=--record` it
gave **SIGNOFF OPEN**: 28 checks passed and slack is open, because setup at SS
misses by 22.0 ps on the fill inputs (run
[signoff12](runs/2026-12-22_signoff12.rst), final DEF cb3a7428). The release
is therefore not signed off. Release 3.0 is commit `9d2a46b`. A fresh clone of it beside the lock, with
an empty build folder, gave **SIGNOFF FAIL** with `make signoff
SIGNOFF_FLAGS=--release` (29 passed, record and lock among them, slack
failed because the release bars allow nothing open), the same final DEF, and
every own check but the clock tree check passing; CI passed 11 of 11 steps
(run [release6](runs/2026-12-22_release6.rst)). The figures below come from
signoff12 on the sources of 9d2a46b.

| Target | Required | Release 3.0 | Run |
|---|---|---|---|
| Setup WNS at SS, func, OCV and uncertainty | >= 0 at 833 ps | **-22.0 ps, fill inputs only** (TT +48.2, FF +82.2) | [signoff12](runs/2026-12-22_signoff12.rst) |
| Hold WNS at SS, TT, FF, both modes | >= 0 | +23.7, +13.0, +1.6 ps | signoff12 |
| Hold cells on fill input paths | none | **332** | signoff12 |
| fill_tready at SS, both launch points | >= 0 | +39.9 ps (ready), +38.3 ps (reset copy), flow extraction | signoff12 |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | signoff12 |
| SLVT share | <= 28% | 14.0% | signoff12 |
| Static IR drop, macros at 5.08 / 1.69 mW | <= 3% | 1.34% | signoff12 |
| Die, outline and pins | 2.2's outline, <= 51,000 um2, same edges and order | 50,827 um2, outline and pins of 2.2 | signoff12 |
| SRAM clock gates | within 3 um of the clock pin | 1.74 to 2.38 um | signoff12 |
| Insertion delay and skew | release 2.1's bounds (330 ps, 47 ps) | 289.3 ps, **skew 73.2 ps**, 4 SRAM advances out of band | signoff12 |
| Workload power at 1.2 GHz | reported | 37.400 mW (idle 3.443 mW) | signoff12 |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | signoff12 |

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
the four-state reset check, the flow through global placement, equivalence of
the placed netlist, the early sign-off on the placed DEF, and the floorplan
and scan check.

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
| `make release-2.2` and the other release targets | See Rebuilding a release |
| `make sram-gates` | The distance of each SRAM clock gate from its macro's clock pin in `build/flow/reports/sram_gates.txt`, failing beyond 3 um (`SRAM_GATES_DB` for another database than the final one) |
| `make handoff`, `make handoff-check` | The views for chip integration in `build/handoff/`, and their read-back against the block, its sign-off and release 1.1's LEF |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst`, with the spares in use and left (`INTEGRATION_USED_SPARES` for a changed layout) |
| `make eco-change` | A functional ECO on the routed layout from the patches `eco/$(ECO)_*.patch` (see Functional ECO in `flow/eco_change/`) |
| `make metal-change` | Applies the pin reconnections of a metal-only change (`METAL_PATCH`) to a copy of a routed layout (`METAL_BASE`) in `METAL_OUT`, with no cell added, removed, moved or resized. `make metal-change-config` writes its sign-off configuration from `signoff/metal_template.toml.in`. |
| `make bench-sim`, `make eco-change-bench-sim` | The testbench's runs in the project's simulator, from the main line's sources or from the patched copy of a change (`ECO`), with `make bench-sim-selftest` for the check's bad inputs |
| `make docs` | Renders the documents in `doc/`, with warnings as errors |
| `python3 -m model.test_model` | The reference model's self-test |

## Open

- **Setup at SS misses by 22.0 ps on the fill inputs** (165 endpoints, all
  fill inputs), and **332 hold cells stand on the fill inputs**. Both are on
  the open list `tb/pending`. A fill input's hold at FF is timed from the
  reference register's early arrival with no credit for the shared clock
  path, so the entries need about 24 ps of advance or of delay cells at FF,
  and each buys it at about twice its cost in setup at SS, where the sign-off
  bounds every port register to 41.7 ps from the mean. Four branch designs and
  a hold repair on extracted wires alone took the miss from -143 ps to -22 ps,
  and a smaller hold margin trades it for hold (runs
  [fill_branch](runs/2026-12-22_fill_branch.rst) and
  [closure3](runs/2026-12-22_closure3.rst)). Every other path meets setup at SS.
- The own clock tree check fails. It now judges the registers outside the port
  branches apart from the branches, at SS, TT and FF. Outside the branches the
  skew is still 73.2 ps at SS and 48.0 ps at TT against release 2.1's 47 ps,
  from the tree itself. The fill, kern and out register branches stand 34 to
  35 ps ahead of the mean at SS against advances of 15, 8 and 8 ps, a fill gate
  register is 42.1 ps ahead by its late arrival, past the 41.7 ps bound, and the
  SRAM clocks of banks A0, A1, B1 and queue Q0 stand outside the 50 +- 20 ps
  advance band (-2.6 to 78.2 ps) (run [clockcheck](runs/2026-12-22_clockcheck.rst)).
  The sign-off's clock checks pass.
- The SRAM-input hold margin of 14 ps covers the widest gap of 6.78 ps measured
  between the flow and the sign-off, whose cause is the flow's own extraction
  and was not removed (run [sram_lock](runs/2026-12-22_sram_lock.rst)).
- The hand-off views of release 3.0 read back equal to its sign-off (run
  [handoff7](runs/2026-12-22_handoff7.rst)), but `make integration-figures`
  was not run, so `doc/integration_figures.rst` still holds release 2.2's
  figures.
- The sign-off's DRC reads a sample of the die's windows, so a zero covers that
  sample only. The timing models of earlier releases lumped long port wires.
  The SRAM figures rest on the kit's typical-only abstract models and are
  estimates. The release rebuilds cannot compare the lock.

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
| `make release-2.2` | `a5a86a1` | SIGNOFF PASS for frc_sampler_eco2, DEFs c5892ec6 (2.1 base) and af9faee4 as released, both compared by the target (run [rebuild22](runs/2026-12-22_rebuild22.rst)) |

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench of release 2.2, locked (twelve runs), and the open list `tb/pending` |
| `tests/` | Generated cases (locked), the sign-off's fault patches, benches of the own checks, the power run's benches and bounds, the hand-off reference LEF of release 1.1 and the checks' bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, spare islands, clock tree, routing, ECO and GDS stages, hand-off views, the metal-only change, and in `eco_change/` the functional ECO |
| `mk/` | Make fragments of the hand-off views, the ECO, the metal-only change, the power run, the simulator runs of the bench and the release rebuilds |
| `scripts/` | The project's own checks, the power run, the changed-cone and design-description scripts of the ECO, and the patch check of the metal-only change |
| `signoff/` | Sign-off configuration of the main flow, the specification's limits and the templates of the configurations of an ECO and of a metal-only change |
| `doc/` | Specification, interface, integration notes, design review, release notes and layout pictures |
| `runs/` | Table and records of the layout runs, and `signoff.csv` |
| `tools/` | Everything that names a particular tool |
