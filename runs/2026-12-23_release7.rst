Release run of release 3.1 from a clean clone
=============================================

Release 3.1 is commit ba41836. A fresh clone of it stood beside the lock with an empty build
folder, and the release bars were run from it::

    git clone <main line> rel31 && cd rel31
    make signoff SIGNOFF_FLAGS=--release NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

The clone synthesized the RTL and built the layout from the floorplan on, and the final DEF came
out equal to the sign-off record's (sha256 fdf8fda6..., run signoff13). The run took 1,657 s and
exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 570 s
    PASS  faults       10 of 10 items passed, 277 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    CLOCK TREE PASS
    SLVT PASS
    POWER RUN PASS (gating judged)
    MACRO POWER PASS
    make: sign-off passed for frc_sampler

Every check of the sign-off passed: lock, design, bench (16 of 16), coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, electrical, slack, clocks, sdc, constrained, exceptions, goals, faults and
record, the last comparing the 17 recorded figures of both configurations. Every own check of the
layout and every self-test passed, as in signoff13.

CI (``.ci/run``) ran on a fresh clone of the same commit with an empty HOME and passed 11 of 11
steps.
