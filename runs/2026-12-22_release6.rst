Release run of release 3.0
==========================

A fresh clone of commit 9d2a46b beside the lock, with an empty build folder, ran the release
command with the thread counts of the earlier release runs::

    make signoff SIGNOFF_FLAGS=--release NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

It built the layout from synthesis to GDS, ran the sign-off with the release bars and then the
own checks, and ended with status 2 after 1,593 s (26 min 33 s), while other runs shared the
machine.

Verdict
-------

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.021991 ns (at least 0), fill_tvalid to u_fill_port.ready$_DFF_P_/D;
            165 of 11137 endpoints miss, by 1.461 ns in all [open: ...]
    SIGNOFF FAIL frc_sampler (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels
    make: failed: check-clock-tree
    make: sign-off failed

The final DEF (cb3a7428...) equals that of signoff12. Every other check passed, the lock and the
record (17 of 17 figures within the sign-off's tolerance) among them, and so did every own check
but the clock tree check, with the same figures as signoff12. The release bars allow nothing
open, so the setup miss at SS on the fill inputs, which ``tb/pending`` lists, fails the run. CI
(``.ci/run`` in a fresh clone of the same commit, with an empty HOME) passed 11 of 11 steps.
