Release 2.1 rebuilt from its commit
===================================

``make release-2.1`` exports commit f1f4201 with ``git archive`` into ``build/release-2.1/src`` and
runs that tree's own ``make signoff SIGNOFF_FLAGS=--release`` there, with ``BUILD=build`` inside
the export and an empty build folder. The run was started from the main line with the target
added, with the thread counts of the release run::

    make release-2.1 NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=4

It built the layout from synthesis to GDS, ran the sign-off with 4 jobs and then the project's own
checks of the layout. The target finished with status 0 after 1,947 s (32 min 27 s), while other
runs shared the machine.

Verdicts
--------

::

    make: release 2.1 finished with status 0 after 1947 s
    SIGNOFF PASS frc_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler
    make: flow/final.def sha256 c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f

No check failed, and the record check passed 17 of 17 figures against the committed table. Every
own check passed: four-state reset on RTL and netlist, scan shift with the macro clock check,
SLVT, clock trees, floorplan, spares, gated share, the power run (``POWER RUN PASS (gating
judged)``, 31.042 mW in the workload's steady state and 2.904 mW idle, as in power3), macro power
and every self-test, each failing on its bad inputs.

The lock check was not applicable, because the export has no lock folder beside it, so this run
has 28 checks against the 29 of the release run release4.

Layout
------

The final DEF has sha256 c5892ec6..., equal to the released DEF of release 2.1 and to those of
signoff10 and release4. The worst slacks equal signoff10's:

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +17.3       +24.9
func   TT      +112.6      +17.6
func   FF      +161.3      +2.3
shift  SS      +1,650.4    +24.9
shift  TT      +1,749.8    +17.6
shift  FF      +1,801.0    +2.3
=====  ======  ==========  ======

The mean register insertion of core_clk at SS is 306.2 ps (cfg_clk 308.8 ps), IR drop 1.12%,
18,151 synthesized and 22,736 placed cells, 48.2% utilization, port skew 15.3 ps, and 0 router
violations.
