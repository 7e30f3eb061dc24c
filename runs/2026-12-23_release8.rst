Release run of release 4.0 from clean checkouts
===============================================

Release 4.0 is commit e148408. Two fresh clones of it stood beside the lock, each with an empty
build folder, and each signed off one part with the release bars, side by side::

    make signoff SIGNOFF_FLAGS=--release NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=4
    make signoff PART=compact SIGNOFF_FLAGS=--release NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=4

Each synthesized, laid out and signed off its part from the committed sources, then ran the
part's own checks.

Verdicts
--------

::

    SIGNOFF PASS frc_sampler: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler

    SIGNOFF PASS frc_sampler_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler_compact

In both, the lock check found 0 of 39 locked files missing or changed, and the record check
compared 17 items with runs/signoff.csv and passed.

========================  ===============================  ===============================
Figure                    Standard part                    Compact part
========================  ===============================  ===============================
Floorplan DEF             7b2f0896 (release 3.1's)         ce6adea9 (the main build's)
Placed DEF                6d11efd0 (release 3.1's)         3d4833ac
Final DEF                 fdf8fda6 (release 3.1's)         071a731c (``signoff14``'s)
Setup WNS at SS, func     +1.2 ps                          +0.7 ps
Hold WNS, worst corner    +1.8 ps                          +2.0 ps
Power run, workload       38.572 mW (idle 3.917)           38.100 mW (idle 3.553)
Own checks                every check and self-test pass   every check and self-test pass
Run time                  2,820 s                          2,720 s
========================  ===============================  ===============================

CI (``.ci/run`` in a fresh clone of the same commit, with an empty HOME) passed 13 of 13 steps.

Not checked here
----------------

The two clones ran at the same time on one machine with four sign-off jobs each. The hand-off
views, the two-part read and the metal-only trials are not part of ``make signoff`` and were not
run again here (runs ``handoff_compact`` and ``trial_compact``, on the same final DEFs).
