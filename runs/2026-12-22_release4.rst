Release run of release 2.1
==========================

A fresh clone of commit f1f4201 (tag ``release-2.1``) beside the lock, with an empty build folder (a
link to a new folder under /var/cache), ran the whole build and sign-off with the release bars and
the default thread counts (4, and 8 for the clock tree, routing and ECO stages; sign-off with 8
jobs)::

    make signoff SIGNOFF_FLAGS=--release

It built synthesis, floorplan, placement, scan, spares, clock tree, routing, ECO and GDS from the
committed sources, and the final DEF has sha256 c5892ec6…, equal to that of signoff10. It took
19 min 35 s.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler

The record check found every main figure within 2% of signoff10's in ``runs/signoff.csv``, and the
figures line equals signoff10's::

    bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18151 die_area_um2=50827
    core_area_um2=48845 cell_area_um2=3513.8 wire_length_um=2.6026e+05 power_mw=49.275
    period_ns=0.941 setup_slack_ns=0.017337 hold_slack_ns=0.002254 timed_endpoints=24502
    exceptions=11 excepted_endpoints=46 max_delays_ns=0.941

Every own check that ``make signoff`` runs passed: four-state reset on RTL and netlist, scan shift
through the 16 chains with the macro clock check, SLVT, the clock trees, the floorplan, the spares,
the gated share, the power run in judge mode, the macro power and every self-test. tb/pending is
empty.

CI (``.ci/run`` in another fresh clone of the same commit, with an empty HOME) passed 9 of 9 steps
in 290 s: model, cases, docs, function (lock, design, bench, coverage and mutants), four-state,
placement, equivalence of the placed netlist, the early sign-off and the floorplan check.

Not run in this clone: the hand-off views and their read-back (``handoff5``, on the same DEF, where
two ends miss the read-back's budget), the power run against the 2.1 bounds (``power3``), the DRC
draws with other seeds (``drc21``) and the metal-only trial (``metal1``). The DRC of this run read
its default sample of 105 of the 522 windows.
