Release run of release 2.0
==========================

A fresh clone of commit 3dc5f25 beside the lock, with an empty build folder (a link to a new folder
under /var/cache), ran the whole build and sign-off with the release bars and the default thread
counts (4, and 8 for the clock tree, routing and ECO stages; sign-off with 8 jobs)::

    make signoff SIGNOFF_FLAGS=--release

It built synthesis, floorplan, placement, scan, clock tree, routing, ECO and GDS from the committed
sources, and the final DEF has sha256 4fca67a1…, equal to that of signoff9. It took 20 min 42 s.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 831 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler

The record check found every main figure within 2% of signoff9's in ``runs/signoff.csv``; the
figures line was::

    bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18151 die_area_um2=50827
    core_area_um2=48845 cell_area_um2=3585.4 wire_length_um=2.657e+05 power_mw=50.441
    period_ns=0.941 setup_slack_ns=0.002068 hold_slack_ns=0.005065 timed_endpoints=24502
    exceptions=11 excepted_endpoints=46 max_delays_ns=0.941

Every own check that ``make signoff`` runs passed: four-state reset on RTL and netlist, scan shift
of the 16 chains with the macro clock check, SLVT, clock trees with the eight SRAM advances,
floorplan (27 of 27), gated share, the power run (``POWER RUN PASS (gating judged)``, the same
32.221 and 3.355 mW as power1), macro power, and every self-test, each failing on its bad inputs.
tb/pending is empty.

CI in a fresh clone of the same commit with an empty HOME (``.ci/run``) passed 9 of 9 steps.

DRC
---

The sign-off's DRC reads 105 of the die's 522 windows a draw. Besides the default draw of this run
and of signoff9, ``signoff run signoff/frc_sampler.toml --only drc --seed 2`` on the same layout
passed (0 judged markers). Seed 3 passed too. Three draws read at most 315 windows; the other windows are not read by it.
