Trial metal-only change on the compact layout
=============================================

The trial metal-only change of release 3.0 was tried on the compact part's layout (final DEF
sha256 071a731cee657d52af50cadce7e543e10dde3a541a5bfab730570836edfd9f58). The main line's compact
build of commit af5964d gave the same final DEF byte for byte, with the same stage stamps. The change gives the spare
flop of island ``fill`` a load enable through the spare clock gate, with its enable from tile
loader write address bit 7 and its data the NAND of base bits 0 and 1.

The compact layout has the synthesized netlist of the standard part (sha256 ba3ac63a), and in its
final DEF the patch's nets ``_03187_``, ``_03672_`` and ``_03673_`` are still driven by the QN pins
of ``wr_addr[7]``, ``base[0]`` and ``base[1]``. The patch check also accepts
``tests/metal/trial_3.0.patch`` as it stands, but its clock leaf ``clknet_leaf_21_core_clk`` clocks
the kernel queue's pointers at (64.6, 51.8) um in the compact tree, about 120 um from the island
at (131.3, 149.0) um. The leaf beside the island is ``clknet_leaf_25_core_clk``, whose buffer
stands 5 um away and clocks the tile loader's nine beat counter registers and its closed flag. The trial therefore
uses ``tests/metal/trial_compact.patch``, the release 3.0 patch with that leaf and no other
change::

   make metal-change PART=compact METAL_BASE=build/compact/flow METAL_PATCH=tests/metal/trial_compact.patch METAL_OUT=build/compact/trial NUM_THREADS=4
   make metal-change-config PART=compact METAL_BASE=build/compact/flow METAL_PATCH=tests/metal/trial_compact.patch METAL_OUT=build/compact/trial
   signoff run build/compact/trial/signoff.toml --only frozen,equiv -j 4 --out build/compact/so_trial
   make metal-equiv PART=compact METAL_BASE=build/compact/flow METAL_PATCH=tests/metal/trial_compact.patch METAL_OUT=build/compact/trial NUM_THREADS=4

Change
------

The patch check accepted the patch on the compact DEF, and the change stage routed it::

   metal patch: 20 edits: 10 pins of 4 cells reconnected, 10 nets changed, 3 of them new
   flow: 10 nets change their pins and are routed again
   flow: routed with no violation and no antenna violation
   flow: 0 cells added, 0 removed, 0 moved or resized

The edits reconnect the CLK and ENA pins of the clock gate ``spare_fill_7``, the A pin of the
buffer ``spare_fill_1``, the A and B pins of the NAND2 ``spare_fill_2`` and the CLK and D pins of
the flop ``spare_fill_8``, and connect the gate's GCLK and the Y pins of the buffer and the NAND2
to the three new nets. No cell was added, removed, moved or resized. Besides the 3 new nets, 7 were
routed again (``_03187_``, ``_03672_``, ``_03673_``, ``clknet_leaf_25_core_clk`` and the island's
three tie nets ``spare_fill_low_0`` to ``_2``), none of them a neighbour. The 16 chains traced as
before (135 to 298 flops), and the changed layout's final DEF has sha256 a873434a. The stage took
37.6 s:

=======  =====
Step     Time
=======  =====
patch    1.2 s
before   5.2 s
apply    3.4 s
final    4.6 s
after    5.3 s
gds      15.3 s
figures  2.6 s
=======  =====

The flow's own worst slacks did not move, except shift hold at FF, and no end fails before or
after the change:

=====  ==========  ==========  =========
Mode   Check       Before, ps  After, ps
=====  ==========  ==========  =========
func   setup SS    +0.4        +0.4
func   setup FF    +91.6       +91.6
func   hold SS     +22.5       +22.5
func   hold FF     +2.7        +2.7
shift  setup SS    +1,146.7    +1,146.7
shift  setup FF    +1,312.3    +1,312.3
shift  hold SS     +12.7       +12.7
shift  hold FF     +10.1       +7.8
=====  ==========  ==========  =========

The worst shift hold end at FF after the change is the scan input of ``u_tile_loader.beats[2]``,
one of the registers of the leaf that the spare clock gate joins, from the fill entry
``u_fill_port.entry_1[126]`` through the hold buffer ``hold4865``. The spare flop's QN stays open,
so no timed path starts at it.

Sign-off groups and equivalence
-------------------------------

Both groups of the change's sign-off configuration passed::

   PASS  equiv        6 of 6 items passed, 47 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  frozen       10 of 10 items passed, 55 s
   SIGNOFF PARTIAL frc_sampler_compact_trial (not signed off): 2 passed; not run: lock, design, ...

The frozen check found 0 changes in the base layers, ports, pins, pin order, outline and
placement, and in V7, M8, V8 and M9, against the compact start layout. The equiv group proved the
changed netlist against the synthesized one on the ports, 87 outputs, 4,589 next states, 4,581
clocks and resets and 2,132 macro inputs.

``make metal-equiv`` proved the RTL against the synthesized netlist and that netlist against the
changed layout's, with the registers free and scan_en at 0. Both proofs were equivalent and the
target ended with ``equiv: PASS, build/compact/trial/final.v equals the RTL``. The second proof
drops 80,410 instances of the changed netlist, the count of the compact layout's filler, decap and
tap cells.

Not run
-------

Only the frozen and equiv groups were run on the trial. The release 3.0 patch was not run as it
stands on the compact layout. The trial's power run, the own checks that take a list of used
spares, the hand-off views and the remaining sign-off groups were not run, and the trial is not
part of any release.
