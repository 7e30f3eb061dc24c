Release run of release 4.1 from a clean checkout
================================================

Release 4.1 is commit 0f6ecca. A fresh clone of it stood beside the lock with an empty build
folder, and one command signed off both parts with the release bars::

    make signoff SIGNOFF_FLAGS=--release

The command ran with its defaults (NUM_THREADS=4, LONG_THREADS=8, SIGNOFF_JOBS=8). It built the
standard part in ``build/`` from synthesis to GDS, signed it off and ran its own checks, and then
did the same for the compact part in ``build/compact/``. The run took 49 minutes, from 07:41 to
08:31 UTC. CI ran in another fresh clone during the first ten minutes.

Verdicts
--------

The last lines of the run::

    make: verdicts of frc_sampler frc_sampler_compact
    SIGNOFF PASS frc_sampler: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS frc_sampler_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler and frc_sampler_compact

Each part's run printed its verdict and ``make: sign-off passed for`` its name. No own check
failed in either part (the log has no ``make: failed:`` line). In both sign-offs the lock check
found 0 of 39 locked files missing or changed and no pending row off the locked list, and the record check passed 17
of 17 items against ``runs/signoff.csv``.

========================  ===============================  ===============================
Figure                    Standard part                    Compact part
========================  ===============================  ===============================
Floorplan DEF             7b2f0896 (release 3.1's)         ce6adea9 (release 4.0's)
Placed DEF                6d11efd0 (release 3.1's)         3d4833ac (release 4.0's)
Final DEF                 fdf8fda6 (releases 3.1, 4.0)     071a731c (release 4.0's)
Die                       50,826.7 um²                     44,617.1 um²
Setup WNS func SS/TT/FF   +1.2 / +62.4 / +90.2 ps          +0.7 / +62.2 / +92.3 ps
Hold WNS func SS/TT/FF    +15.6 / +8.2 / +1.8 ps           +20.9 / +8.3 / +2.0 ps
Hold WNS shift SS/TT/FF   +20.4 / +17.4 / +7.0 ps          +16.5 / +15.7 / +8.3 ps
Static IR drop            1.03% (7.18 mV)                  1.77% (12.41 mV)
Latency, throughput       23 cycles, 2.0                   23 cycles, 2.0
Sign-off power            57.95 mW                         57.48 mW
Power run, workload       38.572 mW (idle 3.917)           38.100 mW (idle 3.553)
Placed cells              26,049                           25,704
========================  ===============================  ===============================

Every figure equals that of the parts' sign-off runs ``signoff13`` and ``signoff14`` and of
release 4.0's release run ``release8``. The main line's build of release 4.1 therefore gives the
final DEF of release 3.1 on the standard part and both final DEFs of release 4.0.

CI (``.ci/run`` in a fresh clone of the same commit, with an empty HOME) passed 17 of 17 steps, the
compact part's placement, equivalence, early sign-off and floorplan check among them, in 365 s of
steps.

Not checked here
----------------

The hand-off views, the input-hold sessions, the two-part read and the metal-only trials are not
part of ``make signoff`` and were not run in the clone. The input-hold sessions ran in the main
build on the same final DEFs (run ``model_hold``).
