Release 2.2 rebuilt from its commit
===================================

``make release-2.2`` exports commit a5a86a1 with ``git archive`` into ``build/release-2.2/src``
and runs that tree's own ``make signoff SIGNOFF_FLAGS=--release`` there, with ``BUILD=build``
inside the export and an empty build folder. The export rebuilds the release 2.1 layout from the
2.1 sources, checks its final DEF, applies the metal-only change of release 2.2 to a copy and
signs off the changed layout. The target then compares both final DEFs with the released ones.
The run was started from the main line (commit 240a4c6) with the thread counts of the release
run::

    make release-2.2 NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

It finished with status 0 after 1,241 s (20 min 41 s), while other runs shared the machine.

Verdicts
--------

::

    make: release 2.2 finished with status 0 after 1241 s
    SIGNOFF PASS frc_sampler_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler_eco2
    make: flow/final.def sha256 c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f
    make: flow/final.def equals the released DEF
    make: eco2/layout/final.def sha256 af9faee4dae6eb316886b76b290c0a18f77c4569696b99580f0fc70fb48e2654
    make: eco2/layout/final.def equals the released DEF

Both final DEFs equal the released ones, so the base is release 2.1's layout and the changed
layout is release 2.2's. The frozen check passed 10 of 10 and the record check 17 of 17 against
the table of the release commit. The project's equivalence job of the change and its own checks
passed (``make: sign-off passed for frc_sampler_eco2``).

Not checked
-----------

The lock check was not applicable, because the export has no lock folder beside it, so this run
has 29 checks against the 30 of the release run release5. The export signs off against the
limits of release 2.2 as committed there (941 ps), not against the 1.2 GHz limits of the main
line.

Figures
-------

The worst slacks of the changed layout, from the run's report, equal those of signoff11:
setup +16.9 ps at SS, +113.4 ps at TT and +159.7 ps at FF in func, hold +24.9, +17.6 and
+2.3 ps in both modes, with 3,513.8 um2 of cells on a die of 50,826.7 um2.
