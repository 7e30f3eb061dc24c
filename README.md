# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it takes one kernel beat from the NPU, reads a window
of each of the two neighbor frames at the pixel's offset position from six
on-chip SRAM banks, filters each window separably, and blends the two results
into one 10-bit pixel, at one pixel every two cycles. It is one flat block on
ASAP7 with eight SRAM macros, running core_clk at 1.0625 GHz (941 ps) and its
AXI4-Lite registers on cfg_clk at half that rate.

![Routed layout of release 2.2](doc/layout_eco2.png)

The block is 283.9 by 179.0 um. The six bank macros stand in a row under the
fill port on the north edge, in three pairs facing 20 um channels, with pairs
1 and 2 back to back. The two kernel-queue macros face each other at the west
end of the south band. Each pair's channel registers and macro clock gates are
placed in its channel, and the clock and hold buffers that the tree and its
repairs put there join them. Twenty-one islands of spare cells keep every
logic cell within 40 um of a spare.
Signals route on M2 to M7, and the supply mesh is on M8 and M9. `make picture-eco2`
draws the picture from the final DEF of release 2.2, and a second one of the
change alone: the macros, the 17 used spares and the nets that the change made
([change picture](doc/layout_eco2_change.png)).

## Current release

Release 2.2 is tagged `release-2.2`. It adds the frame-done flag in STATUS bit 9
and reads ID 0x46524302, made in the metal layers of the release 2.1 layout
alone: 17 spare cells of four islands are reconnected, and no cell is added,
removed, moved or resized. `make signoff` rebuilds the release 2.1 layout from
its sources, which stay as they are, stops unless its final DEF equals release
2.1's (c5892ec6), applies the patch `eco/eco2.metal` to a copy and signs that
off. It gave **SIGNOFF PASS** for `frc_sampler_eco2` with the frozen check and
the record renewed, the project's equivalence job proved the changed netlist
equal to the patched RTL, and every own check passed (run
[signoff11](runs/2026-12-22_signoff11.rst), final DEF af9faee4). Release 2.2
is commit `a5a86a1`: a fresh clone of it beside the lock, with an empty build
folder, gave SIGNOFF PASS with `make signoff SIGNOFF_FLAGS=--release` (30
checks passed), the same final DEF, the equivalence job and every own check
passing, and CI passed 14 of 14 steps (run
[release5](runs/2026-12-22_release5.rst)). The figures below come from
signoff11 on that commit's sources. The changes, every target and the
earlier releases are in the [release notes](doc/release_notes.rst).

| Target | Required | Release 2.2 | Run |
|---|---|---|---|
| Cells added, removed, moved or resized against 2.1 | 0, frozen check passing | 0, frozen 10 of 10 | [signoff11](runs/2026-12-22_signoff11.rst) |
| Setup at SS, func | >= +15 ps | +16.9 ps (TNS 0) | signoff11 |
| Hold at SS, TT, FF, both modes | >= 0 | +24.9, +17.6, +2.3 ps | signoff11 |
| Scan | every used spare flop in a chain, every chain shifts | 3 flops in chains 14, 11, 15, 16 chains shift | signoff11 |
| Workload power | within 0.1 mW of 31.042 mW | 31.027 mW | signoff11 |
| Signal pins and LEF | equal to 2.1's | equal | [handoff6](runs/2026-12-22_handoff6.rst) |
| Throughput, latency | 2 cycles per pixel, <= 26 cycles | 2.0, 23 | signoff11 |
| Static IR drop, die area | <= 3%, <= 51,000 um2 | 1.12%, 50,827 um2 | signoff11 |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | signoff11 |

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
| `make signoff` | Everything from a clean checkout: the release 2.1 layout and its check against the released DEF, the metal-only change of release 2.2 on a copy, its sign-off run, the equivalence job and the own checks (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make signoff-base` | The sign-off and own checks of the main flow's layout alone, the release 2.1 base |
| `make base-check`, `make eco2-layout` | The check of the rebuilt base's final DEF, and the release 2.2 layout in `build/eco2/layout` |
| `make eco2-equiv` | Equivalence of the release 2.2 netlist with the patched RTL, with `make eco2-equiv-selftest METAL_BASE=...` for a bad patch |
| `make checks` | The own checks of the final layout: four-state reset, scan shift with the macro clock check, SLVT, clock trees, SRAM clock gates, floorplan, spares, gated share, power run and every self-test |
| `make power-run` | Gate-level power of a layout (`POWER_LAYOUT`) in the workload's steady state and an idle stretch, with the macro clock checks. `POWER_MODE=measure` measures a layout without macro clock gates, `POWER_REFERENCE` gives the saving against another run, and `POWER_BOUNDS` judges each class of cells against its bound. |
| `make eco2-checks` | The own checks of the release 2.2 layout in `build/eco2/layout` with its used spares (`eco/eco2_spares.txt`), the four-state, scan and power checks from the patched copy |
| `make check-spares` | The spare islands of the final layout, with their mix and ties, and the distance from every logic cell to the nearest island (at most 40 um) |
| `make sram-hold` | Hold buffers in front of the SRAM inputs of a layout (`SRAM_HOLD_LAYOUT`), and the hold slack of each SRAM input at FF on the flow's extraction in `build/sram_hold/` |
| `make sram-hold-gap` | The hold slack of each SRAM input at FF in the flow against the sign-off's (`make sram-hold`, then `make signoff-slack`), failing where the gap exceeds the SRAM hold margin less the 5 ps kept for the chip |
| `make sram-gates` | The distance of each SRAM clock gate from its macro's clock pin in `build/flow/reports/sram_gates.txt`, failing beyond 3 um (`SRAM_GATES_DB` for another database than the final one) |
| `make handoff`, `make handoff-check` | The views for chip integration in `build/handoff/`, and their read-back against the block, its sign-off and release 1.1's LEF. `HANDOFF_LAYOUT=build/eco2/layout` takes the views of the release 2.2 layout into `build/handoff_eco2/`. |
| `make integration-figures` | Writes the layout's figures into `doc/integration_figures.rst`, with the spares in use and left. With `HANDOFF_LAYOUT=build/eco2/layout` it reads the list of used spares `eco/eco2_spares.txt` (`INTEGRATION_USED_SPARES`) and stops when the list does not match the layout. |
| `make eco-change` | A functional ECO on the routed layout from the patches `eco/$(ECO)_*.patch` (see Functional ECO in `flow/eco_change/`) |
| `make metal-change` | Applies the pin reconnections of a metal-only change (`METAL_PATCH`) to a copy of a routed layout (`METAL_BASE`) in `METAL_OUT`, with no cell added, removed, moved or resized. `make metal-change-config` writes its sign-off configuration from `signoff/metal_template.toml.in`. |
| `make bench-sim`, `make eco-change-bench-sim` | The testbench's runs in the project's simulator, from the main line's sources or from the patched copy of a change (`ECO`), with `make bench-sim-selftest` for the check's bad inputs |
| `make picture-eco2` | The pictures of the release 2.2 layout and of its change alone |
| `make docs` | Renders the documents in `doc/`, with warnings as errors |
| `python3 -m model.test_model` | The reference model's self-test |

## Open

- Setup at SS closes with 16.9 ps, 1.9 ps above the bound, on fill_tdata[208]
  through two HB3 delay cells. Hold at FF closes with 2.3 ps at bank A0's
  write data, where the sign-off reads SRAM-input hold 8.1 ps below the flow.
  Both are the first items of the next new layout (J3, J4, run
  [sram_gates](runs/2026-12-22_sram_gates.rst)).
- Four SRAM clock gates stand 8 to 16 um from their macro. The clock tree
  stage's setup repair moved them, and locking them waits for the next new
  layout (J2, run sram_gates). The SRAM clock taps are sensitive to small
  changes of placement (run [tree2](runs/2026-12-22_tree2.rst)).
- By the class bounds of release 2.1, the hold buffers off the SRAM inputs
  draw 2 uW over theirs. The power target of release 2.2 is the total, which
  is met.
- 243 nets cross the edge of the abutted pairs 1 and 2, and the kernel-queue
  macros and their logic are not bound to a region.
- The sign-off's mutant draw holds no mutant of the new logic. Ten hand-made
  faults of it were each caught by the bench and are not kept as fault
  entries (run [bench22](runs/2026-12-22_bench22.rst)).
- The main line keeps the locked bench of release 2.1, whose limits run fails
  under the project's simulator (`make bench-sim`). The release 2.2 bench
  passes there.
- The equivalence job's second step matches registers by the proof, not by
  name, because the used spare flops keep their spare names.
- A spare flop clocked behind a spare clock gate becomes the last register of
  core_clk, and on the trial change it raised core_clk's skew over the clock
  tree check's 47 ps (run [checks22](runs/2026-12-22_checks22.rst)). Release
  2.2 uses no spare clock gate.
- The sign-off's DRC reads 105 of the die's 522 windows a draw and does not
  name them, so the windows that no draw read are unchecked by it.
- The sign-off's RTL check rests 401 of its 14,467 compare points on random
  cycles. The project's equivalence job proves the changed netlist.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (C1).
- The release rebuilds cannot compare the lock. Release 1.0 keeps the
  findings that release 1.1 fixed (V2, E6, E1).
- The SRAM figures rest on the kit's typical-only abstract models and are
  estimates.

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

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block as of release 2.1, one module per file |
| `eco/` | Release 2.2: the patches of the RTL and of the bench and model that make applies to a copy, the metal-only patch and the list of the spares that it uses |
| `models/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact Python reference model and the case generator |
| `tb/` | Self-checking testbench of release 2.1 (twelve runs) and the open list `tb/pending` |
| `tests/` | Generated cases (locked), benches of the own checks, the power run's benches and bounds, the hand-off reference LEF of release 1.1 and the checks' bad inputs |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Floorplan, grid, placement, scan, spare islands, clock tree, routing, ECO and GDS stages, hand-off views, the metal-only change, and in `eco_change/` the functional ECO |
| `mk/` | Make fragments of the hand-off views, the ECO, release 2.2, the metal-only change, the power run, the simulator runs of the bench and the release rebuilds |
| `scripts/` | The project's own checks, the power run, the changed-cone and design-description scripts of the ECO, and the patch check of the metal-only change |
| `signoff/` | Sign-off configurations of the main flow and of release 2.2, the specification's limits and the templates of the configurations of an ECO and of a metal-only change |
| `doc/` | Specification, interface, integration notes, design review, release notes and layout pictures |
| `runs/` | Table and records of the layout runs, and `signoff.csv` |
| `tools/` | Everything that names a particular tool |
