Early leaves of the core_clk tree on the release 3.0 placement
==============================================================

The clock tree check failed release 3.0 on the skew of the core_clk registers outside the port
branches, which must stay within 47 ps at SS, TT and FF with a mean insertion of at most 330 ps
(release 2.1's bounds, see ``clockcheck``). The clock tree stage now adds buffer levels above the
register groups that the tree builder leaves early. Both layouts below start from the placement of
the main line's newest layout (release 3.0's placement) and rerun the clock tree, routing and ECO
stages with ``make layout NUM_THREADS=4 LONG_THREADS=8``. The figures are the final stage's, on the
flow's extraction, and ``make check-clock-tree`` judged its report.

Cause
-----

The tree builder balances the gated branches against the ungated registers only as far as its
skew limit asks. On this placement it reported a tree of 58.9 ps and let it pass the 70 ps limit:

::

   [WARNING CTS-0912] The tree of core_clk has a skew of 58.9 ps, and routing may add 31.7 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 287.2 - 346.1 ps, skew 58.9 ps, largest slew at a register 89.7 ps, wire 9496 um

The early registers sit on leaves of the root tree, four buffers from the clock pin, while most
registers sit behind a clock gate and one or two buffers. On the final layout of the main line the
82 registers on the eleven BUFx16f leaves of the root tree arrived 35 to 44 ps ahead of the
register mean at SS, the write flags of bank pairs 0 and 2, each alone on a BUFx4 leaf, 49 to 56
ps, and the four registers that each bank pair's read gate drives without a buffer 25 to 40 ps.
The latest registers stood about 15 ps after the mean.

Two effects widen the tree after the builder has judged it. The cfg_clk match, the SRAM taps and
the port branches move some leaves by up to 32 ps on the tree stage's estimates (the write flag of
bank pair 0 went from 26 to 58 ps ahead), and the routed layout reads the ungated BUFx4 leaves
7 to 16 ps further ahead of the mean than the placement estimates. A tighter skew limit is no
remedy, because the builder then falls back to a deep tree (see ``tree1``).

Fix
---

The registers outside the port branches are grouped by the tree net at their clock pins. A group
whose mean arrival at SS lies more than 10 ps ahead of the register mean gets a buffer inserted
above its registers, of the one of the five tree buffers that brings the group's mean nearest to
5 ps ahead of the mean, and another level while it is still early, up to three. A level is taken
out again when every cell would put a register of the group more than 20 ps after the mean. One
level added 18 to 38 ps at SS on this placement. This runs once right after the build, so that cfg_clk, the SRAM taps
and the port branches are aimed at the balanced mean, and again after the port branches:

::

   flow: leaf clknet_leaf_16_core_clk, 7 registers, mean 302.4 to 333.8 ps against the register mean 338.6 ps
   flow: 39 delay buffers above 39 early leaves, register mean 338.6 to 340.7 ps
   flow: 16 more delay buffers above 16 early leaves, register mean 343.0 to 344.0 ps

Timed at the end of the tree section, before the repairs, in separate runs of the same code, the
registers outside the branches spanned 82.3 ps at SS before and 33.7 ps after.

Results
-------

Before is commit 1dbed50 and after is commit d78028b, both on the same placement.

===================================  ======================  ======================  ======================
Figure, before / after               SS                      TT                      FF
===================================  ======================  ======================  ======================
Skew outside the branches            72.2 / 30.5 ps          48.1 / 22.7 ps          35.0 / 20.4 ps
Outside, min to max                  261.0-333.2 /           190.9-239.0 /           150.9-185.9 /
                                     302.0-332.5 ps          214.8-237.5 ps          164.3-184.7 ps
Mean insertion outside               317.1 / 317.8 ps        225.5 / 225.5 ps        173.9 / 173.7 ps
cfg_clk mean against core_clk's      -0.8 / -1.1 ps          -5.0 / -4.7 ps          -8.3 / -7.7 ps
Worst setup slack                    -0.5 / +3.3 ps          +62.3 / +64.2 ps        +91.1 / +91.2 ps
Worst hold slack                     +16.4 / +14.3 ps        +5.6 / +7.3 ps          +1.0 / +3.6 ps
===================================  ======================  ======================  ======================

=======================================  ====================  ====================
Layout figure                            Before                After
=======================================  ====================  ====================
Hold buffers in the final layout         3,183                 3,039
Delay buffers above early leaves         0                     55
Scan shift, worst setup SS / hold FF     +1,063.9 / +10.1 ps   +1,071.5 / +10.1 ps
SRAM clock gates beyond 3 um             0                     0
Cell area                                4,064 um2             4,075 um2
=======================================  ====================  ====================

The main line's own final layout, from an earlier commit with the earlier shift constraints, had a
skew of 70.8, 47.0 and 35.6 ps, setup of -1.7 ps at SS, hold of +2.8 ps at FF and 3,226 hold
buffers.

The check still fails on items outside this change. The port branches are built by the same code
with the same advances, but on the balanced tree the branch builder picked other cells, and on
extracted wires their registers landed elsewhere:

=====================================  ===================================  ===================================
Check item that fails                  Before                               After
=====================================  ===================================  ===================================
Port registers within 41.7 ps          none                                 fill_registers at -48.0 ps, SS
Branch within 15 ps of its advance     fill_gates_7 (SS, TT), kern and out  fill_registers (SS), kern_gates_0
                                       registers (SS, TT)                   (SS, 0.3 ps over), kern registers
                                                                            (SS, TT), out registers (SS)
SRAMs outside 50 +- 20 ps              4 (A0a, A1a, A1b, queue 0)           3 (A0a, A1a, A1b)
=====================================  ===================================  ===================================

The tree stage put fill_registers 36.0 ps ahead at SS (36.6 ps before), through a BUFx12 instead of
a BUFx16f on the same tap. The 48 ps on extracted wires is the branch builder's estimate error for
that cell. At FF the branch now stands 18.7 ps ahead against its 16 ps advance (11.7 ps before),
which is what holds fill_tvalid at FF.

Tried and left
--------------

A single pass after the port branches (commit 49ededd) gave a skew of 38.5, 35.7 and 33.0 ps with
39 buffers and a mean of 318.9 ps at SS, but the ECO stage's late repair of the fill inputs added no
delay cell on fill_tvalid. Hold at FF then ended at -6.9 ps from fill_tvalid to
``u_fill_port.ready``, and at -4.4 ps at TT, although the four fill_tvalid ends kept 17.4 ps or more
of setup at SS. Before, the same repair had put a BUFx6f cell there.

Unchecked
---------

The sign-off was not run on either layout, so every figure here is the flow's. Only this one
placement was built, and the limits of the fix are set against its estimates. The ECO and
metal-only flows, the check's self-test and CI were not run. The specification's clock tree
section does not yet describe the delay levels.
