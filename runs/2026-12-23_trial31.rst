Trial metal-only change on the release 3.1 layout
=================================================

The trial patch of release 3.0 (``tests/metal/trial_3.0.patch``) was applied to a copy of the
release 3.1 layout, the layout of commit 06d3bd2 that run signoff13 signed off (final DEF
fdf8fda6). The patch gives the spare flop of island ``fill`` a load enable through the spare clock
gate, with its enable from tile loader write address bit 7 and its data the NAND of base bits 0
and 1. The synthesized netlist is the one of the release 3.0 trial (sha256 ba3ac63a), and in the
final DEF the patch's nets ``_03187_``, ``_03672_`` and ``_03673_`` are still driven by the QN pins
of ``wr_addr[7]``, ``base[0]`` and ``base[1]``, so the patch was used as it stands and no patch of
release 3.1 was written::

   make metal-change METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_3.0.patch METAL_OUT=build/trial31 NUM_THREADS=4
   make metal-change-config METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_3.0.patch METAL_OUT=build/trial31
   signoff run build/trial31/signoff.toml --only frozen,equiv -j 4 --out build/so_trial31
   make metal-equiv METAL_BASE=build/flow METAL_PATCH=tests/metal/trial_3.0.patch METAL_OUT=build/trial31

Change
------

The patch check accepted the patch on the release 3.1 DEF::

   metal patch: 20 edits: 10 pins of 4 cells reconnected, 10 nets changed, 3 of them new
   flow: 10 nets change their pins and are routed again
   flow: routed with no violation and no antenna violation
   flow: 0 cells added, 0 removed, 0 moved or resized

No cell was added, removed, moved or resized, and 3 nets were added and 7 rerouted, none of them
a neighbour. The 16 chains traced as before (135 to 298 flops). The stage took 35.3 s:

=======  =====
Step     Time
=======  =====
patch    1.3 s
before   4.5 s
apply    2.5 s
final    3.9 s
after    3.6 s
gds      16.6 s
figures  2.9 s
=======  =====

The flow's own worst slacks did not move, except shift hold at SS by 0.2 ps, and no end fails
before or after the change:

=====  ==========  ==========  ==========
Mode   Check       Before, ps  After, ps
=====  ==========  ==========  ==========
func   setup SS    +1.4        +1.4
func   setup FF    +90.1       +90.1
func   hold SS     +15.1       +15.1
func   hold FF     +4.2        +4.2
shift  setup SS    +1,036.4    +1,036.4
shift  setup FF    +1,256.9    +1,256.9
shift  hold SS     +20.3       +20.5
shift  hold FF     +10.1       +10.1
=====  ==========  ==========  ==========

Note that the clock tap has a different place in the release 3.1 tree. In release 3.0
``clknet_leaf_21_core_clk`` clocked nine registers beside the island. In release 3.1 it drives
only the delay buffer ``clock_delay3459``, and those nine registers sit behind it and
``clock_delay3526`` on ``clock_delay3527``, one of the delay levels that the tree stage adds above
early leaves. The spare clock gate of the trial therefore takes core_clk two delay buffers ahead
of its neighbours. The spare flop's QN stays open, so no timed path ends behind it.

Sign-off groups and equivalence
-------------------------------

Both groups of the change's sign-off configuration passed::

   PASS  equiv        6 of 6 items passed, 39 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  frozen       10 of 10 items passed, 46 s
   SIGNOFF PARTIAL frc_sampler_trial31 (not signed off): 2 passed; not run: lock, design, ...

The frozen check found 0 changes in the base layers, ports, pins, pin order, outline and
placement, and in V7, M8, V8 and M9. The equiv group proved the changed netlist against the
synthesized one on the ports, 87 outputs, 4,589 next states, 4,581 clocks and resets and 2,132
macro inputs.

``make metal-equiv`` proved the RTL against the synthesized netlist and that netlist against the
changed layout's, with the registers free and scan_en at 0. Both proofs were equivalent and the
target ended with ``equiv: PASS, build/trial31/final.v equals the RTL``. The second proof drops
100,798 instances of the changed netlist, which is the count of its filler, decap and tap cells.

Not run
-------

Only the frozen and equiv groups were run on the trial. Its power run, the own checks that take a
list of used spares, the hand-off views and the remaining sign-off groups were not run, and the
trial is not part of any release.
