Release 1.1 rebuilt from its commit
===================================

``make release-1.1`` exports commit f3a5529 with ``git archive`` into ``build/release-1.1/src``
and runs that tree's own ``make signoff SIGNOFF_FLAGS=--release`` there, with ``BUILD=build``
inside the export and an empty build folder. The run was started from the main line with pinned
thread counts, which the 1.1 Makefile takes from the command line::

    make release-1.1 SIGNOFF_JOBS=4 NUM_THREADS=4 LONG_THREADS=4

It built release 1.0 from synthesis to GDS, then the ECO of release 1.1 on that layout, and ran
the sign-off of both configurations side by side with 2 jobs each. The project's own checks of
both layouts and the 1.1 bench on the 1.0 RTL followed. The target finished with status 0 after
3,079 s (51 min 19 s). Both layouts were built within the first 2 minutes, and the rest was
sign-off, whose last results (DRC and mutants of the 1.0 configuration) came after 2,504 s and
2,548 s. The machine was shared with other
builds during the run, so this wall time is not comparable with the 28 min 46 s of
`release2 <2026-12-21_release2.rst>`_, which ran with 4 jobs for each configuration.

Verdicts
--------

::

    make: sign-off of frc_sampler:
    SIGNOFF PASS frc_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make: sign-off of frc_sampler_eco1:
    SIGNOFF PASS frc_sampler_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL  bench        14 of 16 items passed, 113 s
    SIGNOFF FAIL frc_sampler_eco1 (not signed off): 1 passed; failed: bench; not run: lock, ...
    make: the 1.1 bench fails on the 1.0 RTL, as it must
    make: sign-off passed for frc_sampler frc_sampler_eco1

The FAIL lines belong to ``eco1-bench-on-1.0``, which runs the 1.1 bench on the 1.0 RTL and must
fail there. No check of either configuration failed. Both reports give ``release`` true and no
check left out. Every own check passed on both layouts (four-state on RTL and netlist, scan,
SLVT, clock tree, floorplan, macro power and the self-tests).

The lock check did not fail but was not applicable in both runs, because it found no lock folder
beside the export and so compared nothing. The export has no lock beside it, so neither configuration was compared with the current lock.
Note that the lock has changed since f3a5529 (the testbench is now locked, and the macro adders
differ), and this run says nothing about how release 1.1 stands against it.

Layouts
-------

======================  ====================================================================
Layout                  DEF sha256
======================  ====================================================================
1.0, build/flow         59131ce78fbd159759a622c0a1591eaaf5ba077bc259e517a044f9a6acb8f2f1
1.1, build/eco1         d6711c39eaf936c940a045a413173fb82fdb36d955b2b857f0787c4cc309dd2a
======================  ====================================================================

Both equal the DEFs of release 1.0 and release 1.1. Of the 99 figures in the report of the 1.1
configuration, 98 equal those of the earlier report in ``build/signoff/frc_sampler_eco1``. The one
that differs is the RTL simulation time (9.1 s against 10.8 s). The worst slack in ps is the same
as in release2:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup 1.0  Setup 1.1  Hold 1.0  Hold 1.1
=====  ======  =========  =========  ========  ========
func   SS      +19.0      +18.4      +29.2     +29.2
func   TT      +112.1     +111.7     +17.2     +17.2
func   FF      +160.1     +160.1     +5.8      +5.8
shift  SS      +2,883.8   +1,629.9   +29.2     +29.2
shift  TT      +3,088.6   +1,743.1   +17.2     +17.2
shift  FF      +3,203.2   +1,805.5   +5.8      +5.8
=====  ======  =========  =========  ========  ========

The frozen figures of the ECO were 36 cells added, 28 removed, 0 moved and 123 nets rerouted.

Not run
-------

``make release-1.0`` was not run. Its Makefile runs the sign-off with 8 jobs whatever
``SIGNOFF_JOBS`` says. The log of this run is ``build/release-1.1/signoff.log``, and the reports
are in ``build/release-1.1/src/build/signoff``.
