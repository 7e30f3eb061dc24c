Release 2.1 base and the metal-only stage on it
===============================================

Release 2.2 is made on the routed database of release 2.1, so the base comes first. The main flow
builds the layout from the release 2.1 sources, which stay as they are on the main line (the new
function is a patch in ``eco/``), and ``make base-check`` compares the rebuilt final DEF with the
released one before the change may be applied. ``make signoff`` runs the check on its way to the
changed layout.

Base
----

The layout folder of the 2.1 sign-off run (``build/flow``, made by ``make signoff`` on the sources
of release 2.1) has the released final DEF::

   make base-check
   make: the rebuilt final DEF equals release 2.1's (c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f)

With any other sum the check stops the change. Given a wrong expected sum on the command line it
failed as it should::

   make base-check BASE_DEF_SHA256=0000 BASE_CHECKED=/tmp/bc.sha
   make: the rebuilt release 2.1 layout has final DEF c5892ec6..., not 0000, so the change is not made

The rebuild from a clean checkout is recorded with the release run of 2.2.

Trial on the base
-----------------

The trial patch of release 2.1 (``tests/metal/trial_2.1.patch``: the spare flop of island
``fill`` with a load enable through the spare clock gate) was applied to the base itself, and the
changed layout's frozen check was run against it::

   make metal-change METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_2.1.patch METAL_OUT=build/k4_trial NUM_THREADS=4
   make metal-change-config METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_2.1.patch METAL_OUT=build/k4_trial
   signoff run build/k4_trial/signoff.toml --only frozen --out build/so_k4_trial

   PASS  frozen       10 of 10 items passed, 54 s

The patch check found 20 edits on 10 pins of 4 cells. No cell was added, removed, resized or moved,
logic and fill alike, 3 nets were added and 7 rerouted, none of them a neighbour. The trial's final
DEF (830f4051...) equals that of the trial on the copy of the release layout in
runs/2026-12-22_metal1.rst, so the stage repeats exactly on the same base.

============  ======  ======  ======  ======  ======  ======  =======
Step          patch   before  apply   final   after   gds     figures
============  ======  ======  ======  ======  ======  ======  =======
Seconds       1.3     6.0     3.3     2.7     4.4     17.9    2.6
============  ======  ======  ======  ======  ======  ======  =======

The flow's own worst slacks did not move in either mode at either corner:

==============  ===========  ===========
Worst slack     Before       After
==============  ===========  ===========
func setup SS   +14.6 ps     +14.6 ps
func hold SS    +25.8 ps     +25.8 ps
func setup FF   +157.3 ps    +157.3 ps
func hold FF    +10.1 ps     +10.1 ps
shift setup SS  +1,597.8 ps  +1,597.8 ps
shift hold FF   +10.1 ps     +10.1 ps
==============  ===========  ===========

Only the frozen check was run on the trial; the rest of the sign-off and the own checks were not.
The trial is not part of any release.
