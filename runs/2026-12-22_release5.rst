Release run of release 2.2
==========================

A fresh clone of commit a5a86a1 (tag ``release-2.2``) beside the lock, with an empty build folder (a
link to a new folder under /var/cache), ran the whole build and sign-off with the release bars, 4
threads for most stages and 8 for the clock tree, routing, ECO and metal-only stages, and 8
sign-off jobs::

    make signoff SIGNOFF_FLAGS=--release NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

It built synthesis, floorplan, placement, scan, spares, clock tree, routing, ECO and GDS of the
release 2.1 layout from the committed 2.1 sources and checked the base before the change::

    make: the rebuilt final DEF equals release 2.1's (c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f)

It then applied ``eco/eco2.metal`` to a copy (final DEF af9faee4..., equal to that of signoff11
and eco2_patch) and signed the changed layout off with ``signoff/frc_sampler_eco2.toml``. The
whole run took 22 min 38 s of wall time, with 6.3 GB of peak memory in one process.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 99 s
    PASS  drc          3 of 3 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every main figure within the sign-off's tolerance of signoff11's in
``runs/signoff.csv``; the figures line::

    bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18246 die_area_um2=50827
    core_area_um2=48845 cell_area_um2=3513.8 wire_length_um=2.6076e+05 power_mw=49.261
    period_ns=0.941 setup_slack_ns=0.016909 hold_slack_ns=0.002254 timed_endpoints=24517
    exceptions=11 excepted_endpoints=46 max_delays_ns=0.941

The project's equivalence job then proved the changed netlist equal to the patched RTL in both
steps (``Verdict: EQUIVALENT (exit 0)`` twice, the second with registers matched by the proof),
and every own check of the changed layout passed with the list of used spares: four-state reset,
``SCAN PASS`` through the 16 chains, SLVT, clock trees, floorplan and scan, spares, gated share,
macro power, channel registers, the power run (``workload total: 31.0275 mW, target 31.042 +-
0.100 mW``, ``POWER RUN PASS (gating judged)``) and every self-test, whose bad inputs each
failed. The run ended with ``make: sign-off passed for frc_sampler_eco2`` and exit status 0.
tb/pending is empty.

CI (``.ci/run`` in another fresh clone of the same commit, with HOME set to an empty folder by the
script) passed 14 of 14 steps in 488 s of wall time: model, cases, docs, function (lock, design,
bench, coverage and mutants), the release 2.2 source copy, model and bench, the 2.2 bench and the
main line's bench under the project's simulator, four-state, placement, equivalence of the placed
netlist, the early sign-off and the floorplan check.

Not run in this clone: the hand-off views and their read-back (``handoff6``, on the same DEF), the
further DRC draws (``drc22``) and ``make release-2.1`` (``rebuild21``). The DRC of this run read
its default sample of 105 of the 522 windows.
