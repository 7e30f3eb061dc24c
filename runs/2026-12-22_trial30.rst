Trial metal-only change on the release 3.0 layout
=================================================

The metal-only change stage was tried once on the new layout, with a trial patch in the form of
the one of release 2.1 (``tests/metal/trial_3.0.patch``: the spare flop of island ``fill`` with a
load enable through the spare clock gate, its enable from tile loader write address bit 7 and its
data the NAND of base bits 0 and 1). The start layout was that of layout14 in closure3, the one
kept for the sign-off::

   make metal-change METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_3.0.patch METAL_OUT=build/trial30 NUM_THREADS=4
   make metal-change-config METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_3.0.patch METAL_OUT=build/trial30
   signoff run build/trial30/signoff.toml --only frozen --out build/so_trial30

   PASS  frozen       10 of 10 items passed, 52 s

The patch check found 20 edits on 10 pins of 4 cells. No cell was added, removed, moved or
resized, 3 nets were added and 7 rerouted, none of them a neighbour. The stage took 34 s in all
(patch 1.0 s, before 4.8 s, apply 2.6 s, final 2.4 s, after 3.9 s, GDS 16.5 s, figures 3.0 s).
The flow's own worst slacks did not move: func setup -22.9 ps at SS and +83.7 ps at FF, hold
+23.3 ps at SS and +4.0 ps at FF, in both modes.

Only the frozen check was run on the trial, and the trial is not part of any release.
