Release run of release 5.0
==========================

A fresh clone of commit f0dcf8a beside the lock, with an empty build folder, ran the project's
sign-off of both parts once with the release bars::

    make signoff SIGNOFF_FLAGS=--release

with the defaults NUM_THREADS=4, LONG_THREADS=8 and SIGNOFF_JOBS=8, the standard part and then the
compact part, in 65 minutes. It ended::

    make: verdicts of frc_sampler frc_sampler_compact
    SIGNOFF PASS frc_sampler: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS frc_sampler_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler and frc_sampler_compact

Lock 2 of 2 and record 17 of 17 passed in both, and every own check of both parts passed (four-state
reset, scan shift, SLVT, clock tree, SRAM gates, floorplan, spares, gated share, power run, macro
power and the self-tests). The final DEFs are be6d9887 (standard) and 0e28bfdf (compact), those of
runs signoff15 and signoff16, so their figures stand.

An earlier release run of commit c0064ae, which lacked only the regenerated integration tables, was
stopped during the standard part's own checks after SIGNOFF PASS frc_sampler with the same DEF
be6d9887, and was replaced by this run.

CI (``.ci/run`` on a fresh clone, empty home) passed 17 of 17 steps on commit c0064ae and on commit
f0dcf8a.
