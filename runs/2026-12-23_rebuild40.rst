Rebuild of release 4.0 by its target
====================================

``make release-4.0`` exports commit e148408 with ``git archive`` into ``build/release-4.0/src``
and runs that commit's own sign-off there with the release bars, once for each part::

    make release-4.0 SIGNOFF_JOBS=4

The target ran in the main build from commit 0f6ecca, with NUM_THREADS=4 and LONG_THREADS=8, while
the release run ``release9`` and CI shared the machine. The export's make built and signed off the
standard part with ``PART=standard`` and then the compact part with ``PART=compact``, each from
synthesis, and the target compared both final DEFs with those that release 4.0 gave. It finished
with status 0 after 4,533 s.

::

    SIGNOFF PASS frc_sampler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler
    SIGNOFF PASS frc_sampler_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make: sign-off passed for frc_sampler_compact
    make: release 4.0 finished with status 0 after 4533 s
    make: flow/final.def sha256 fdf8fda6deecd3bff7cce7454759a16d1569a1109bb73649fd87b09cf0f09498
    make: flow/final.def equals the released DEF
    make: compact/flow/final.def sha256 071a731cee657d52af50cadce7e543e10dde3a541a5bfab730570836edfd9f58
    make: compact/flow/final.def equals the released DEF

The export does not stand beside the lock, so the lock check is not applicable there, and each
part passed the other 29 checks and its own checks. Release 4.0's two DEFs came out unchanged, so
its part loop and DEF comparison work. The targets of releases 3.0 and 3.1 were not run.
