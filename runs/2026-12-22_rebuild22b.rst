Rebuild of release 2.2 for release 3.1
======================================

Release 2.2 stays the 1.0625 GHz part, so its rebuild was run once more for release 3.1, from the
main line at commit a0f2640, whose release targets are those of release 3.1::

    make release-2.2 NUM_THREADS=4 LONG_THREADS=8

The target exported commit a5a86a1, built the release 2.1 layout and the metal-only change of
release 2.2 on it, and signed the change off with the release bars, in about 22 minutes::

    SIGNOFF PASS frc_sampler_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make: sign-off passed for frc_sampler_eco2
    make: flow/final.def sha256 c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f
    make: flow/final.def equals the released DEF
    make: eco2/layout/final.def sha256 af9faee4dae6eb316886b76b290c0a18f77c4569696b99580f0fc70fb48e2654
    make: eco2/layout/final.def equals the released DEF

Both final DEFs equal the released ones. The export does not stand beside the lock, so its lock
check is not applicable.
