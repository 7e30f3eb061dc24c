Release 2.0 rebuilt from its commit
===================================

``make release-2.0`` exports commit 3dc5f25 with ``git archive`` into ``build/release-2.0/src``
and runs that tree's own ``make signoff SIGNOFF_FLAGS=--release`` there, with ``BUILD=build``
inside the export and an empty build folder. The run was started from the main line, with the
target added, and with pinned thread counts::

    make release-2.0 NUM_THREADS=4 LONG_THREADS=4 SIGNOFF_JOBS=4

It built the layout from synthesis to GDS, ran the sign-off with 4 jobs and then the project's own
checks of the layout. The target finished with status 0 after 2,287 s (38 min 7 s). The layout was
built within the first 2 minutes. The sign-off's last results (mutants and DRC) came after 1,848 s
and 1,858 s of sign-off, and the own checks took the last 5 minutes. The release run
`release3 <2026-12-22_release3.rst>`_ took 20 min 42 s with 8 sign-off jobs and 8 threads for the
long stages, so the two wall times are not comparable.

Verdicts
--------

::

    make: release 2.0 finished with status 0 after 2287 s
    SIGNOFF PASS frc_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler
    make: flow/final.def sha256 4fca67a1c9b9a4b8b79c3107de641c6d6292a6ae875d08a8d3d117c4d1590d38

The verdict line appears twice because the release's Makefile prints the sign-off's output and
then greps the verdict from its log. No check failed. The report gives ``release`` true and no
check left out. Every own check passed: four-state reset on RTL and netlist, scan shift with the
macro clock check, SLVT, clock trees, floorplan (27 of 27), gated share, the power run
(``POWER RUN PASS (gating judged)``, 32.221 mW in the workload's steady state and 3.355 mW idle, as
in power1), macro power and every self-test, each failing on its bad inputs. tb/pending is empty.

The lock check was not applicable, because it found no lock folder beside the export and so
compared nothing. Against release3, which ran beside the lock and passed it with 29 checks, this
run therefore has 28.

Layout
------

The final DEF has sha256 4fca67a1c9b9a4b8b79c3107de641c6d6292a6ae875d08a8d3d117c4d1590d38, equal to
the released DEF of release 2.0 (4fca67a1) and to those of signoff9 and release3. Of the 94 figures
in the report, 93 equal those of signoff9. The one that differs is the RTL simulation time (12.5 s
against 10.8 s). The figures line equals that of release3::

    bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18151 die_area_um2=50827
    core_area_um2=48845 cell_area_um2=3585.4 wire_length_um=2.657e+05 power_mw=50.441
    period_ns=0.941 setup_slack_ns=0.002068 hold_slack_ns=0.005065 timed_endpoints=24502
    exceptions=11 excepted_endpoints=46 max_delays_ns=0.941

The worst slack in ps is the same as in signoff9:

=====  ======  ========  ======
Mode   Corner  Setup     Hold
=====  ======  ========  ======
func   SS      +2.1      +21.6
func   TT      +110.0    +14.6
func   FF      +156.1    +5.1
shift  SS      +1,697.3  +21.6
shift  TT      +1,775.3  +14.6
shift  FF      +1,817.8  +5.1
=====  ======  ========  ======

Not covered
-----------

The run says nothing about how release 2.0 stands against the current lock. The sign-off's DRC read
only its default draw of 105 of the die's 522 windows. CI (``.ci/run``) was not run on the export.
``make release-1.0`` was not run. The log of this run is ``build/release-2.0/signoff.log``, and the
reports are in ``build/release-2.0/src/build/signoff``.
