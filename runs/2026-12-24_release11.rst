Release run of release 5.1
==========================

A fresh clone of commit c5588f8 beside the lock, with an empty build folder, ran the project's
sign-off of both parts once with the release bars::

    make signoff SIGNOFF_FLAGS=--release

with the defaults NUM_THREADS=4, LONG_THREADS=8 and SIGNOFF_JOBS=8, the standard part and then the
compact part, in 71 minutes. It ended::

    make: verdicts of frc_sampler frc_sampler_compact
    SIGNOFF PASS frc_sampler: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS frc_sampler_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler and frc_sampler_compact

Lock 2 of 2 and record 17 of 17 passed in both, and every own check of both parts passed (four-state
reset, scan shift, SLVT, clock tree, SRAM gates, floorplan, spares, gated share, power run, macro
power and the self-tests). The final DEFs are 0e4ae4bf (standard) and bf639824 (compact), those of
runs signoff17 and signoff18, so their figures stand.

CI (``.ci/run`` on a fresh clone, empty home) passed 17 of 17 steps on commit c5588f8.
