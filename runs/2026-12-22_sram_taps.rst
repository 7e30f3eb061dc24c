SRAM clock taps with delay buffers at 833 ps
============================================

Release 3.0 left four of its eight SRAM clocks outside the planned 50 ± 20 ps ahead of the core_clk
register mean (A0 -2.6 ps, A1 77.3 ps, B1 78.2 ps and Q0 27.2 ps), and each of the ECO stage's three
tap passes missed by about 52 ps. This record gives the cause, found by replaying that stage on
release 3.0's routed layout with every pick printed, and the fix of commits 23f1cd0 to 31816a3. The
replay reproduced release 3.0's final advances to 0.1 ps.

The fix was built twice in the worktree's build folder, with 8 threads pinned to 8 cores (the final
timing with 4):

* ECO from 3.0: release 3.0's ``route.odb``, ``route.def`` and ``route.v`` copied into
  ``build/flow``, then ``flow/eco.tcl`` and ``flow/final.tcl`` as the Makefile's eco rule runs them.
* Rebuild: release 3.0's ``placed.odb`` through the tree, routing, ECO and final stages.

Each was read by ``signoff run ... --only slack`` and ``--only electrical,clocks``, each with its
own ``--out``.

Cause
-----

On release 3.0's final layout, at SS on the flow's extraction, the register mean is 312.2 ps, so an
SRAM on plan is clocked at 262 ps. Each SRAM clock runs from its tap through a BUFx8 standing at the
tap, a wire to the channel and the ICGx4 beside the macro's clock pin:

======  ============  ===========  ========  =======  =======  =======  =========
SRAM    Tap           Tap arrival  Distance  BUFx8    Wire     ICGx4    Advance
======  ============  ===========  ========  =======  =======  =======  =========
A0      leaf 0        148.8 ps     144 um    57.9 ps  16.8 ps  85.8 ps  -2.6 ps
B0      root          84.4 ps      193 um    53.8 ps  31.9 ps  94.1 ps  43.8 ps
A1      root          84.4 ps      108 um    50.9 ps  12.3 ps  82.5 ps  77.3 ps
B1      root          84.4 ps      109 um    51.1 ps  12.0 ps  82.2 ps  78.2 ps
A2      root          84.4 ps      177 um    52.2 ps  25.2 ps  90.3 ps  54.4 ps
B2      root          84.4 ps      197 um    53.2 ps  34.9 ps  95.4 ps  40.1 ps
Q0      leaf 0        148.8 ps     51 um     52.7 ps  3.5 ps   74.5 ps  27.2 ps
Q1      leaf 0        148.8 ps     32 um     51.9 ps  2.4 ps   73.5 ps  30.6 ps
======  ============  ===========  ========  =======  =======  =======  =========

The tree offers taps at two arrivals near the target: its root net at 84 ps and its first leaves
at 140 to 150 ps. The next taps arrive at 214 ps or later. The tap buffer, wire and gate take 130 ps
behind 32 um and 186 ps behind 197 um. From the root net the pin is therefore reached at 234 to
272 ps, depending on the wire, and from the first leaves, for these SRAMs, at 280 ps or later. A1
and B1 stand 108 to 110 um from the root net, which clocks them 77 ps ahead, while leaf 1 clocked them 8.3 and 3.9 ps ahead in
the routed layout. A0 stands 214 um from the root net, beyond the 200 um reach, and its nearest leaf
clocks it at -2.6 ps. The queue macros take 27 and 31 ps from leaf 0, and took 77 and 81 ps from the
root net in a trial on the routed layout.

The passes could only choose a tap, and no tap within reach put these SRAMs in the band. Replayed
on the routed layout, pass 1 moved A1 and B1 to the root net and kept every other SRAM on its tap,
and passes 2 and 3 picked the same taps again:

======  ==================  ==============  ========  ==========  ===========
SRAM    Routed layout       Pass 1 pick     Aim       Measured    Passes 2, 3
======  ==================  ==============  ========  ==========  ===========
A0      leaf 0, -2.2 ps     leaf 0          0.8 ps    -2.7 ps     leaf 0
A1      leaf 1, 8.3 ps      root            72.1 ps   77.3 ps     root
B1      leaf 1, 3.9 ps      root            74.8 ps   78.3 ps     root
B2      root, 40.7 ps       root            43.2 ps   40.9 ps     root
Q0      leaf 0, 27.6 ps     leaf 0          30.6 ps   27.2 ps     leaf 0
Q1      leaf 0, 31.0 ps     leaf 0          34.1 ps   30.6 ps     leaf 0
======  ==================  ==============  ========  ==========  ===========

B0 (44.3 ps) and A2 (54.9 ps) were within the 8 ps tolerance and stayed. Release 3.0's log shows the
same, A0 being the worst each time::

    flow: SRAM clocks tapped again in pass 1, the worst had missed the advance by 52.2 ps
    flow: SRAM clocks tapped again in pass 2, the worst had missed the advance by 52.7 ps
    flow: SRAM clocks tapped again in pass 3, the worst had missed the advance by 52.6 ps
    flow: 0 SRAM clocks put back on the tap of their best pass

The model aimed within 5.2 ps of what extraction then measured, so it did not stop the passes,
but its form was wrong. It priced the wire at 0.0018 ps/um2 times the square of the distance, 37 ps
on A0's 144 um and 67 ps on B0's 193 um, where extraction measured 16.8 and 31.9 ps. The gate's
delay also grows with the wire's slew, from 73.5 ps behind 32 um to 95.4 ps behind 197 um. The
delay that each pass measured for an SRAM's buffer and gate took up both errors at that SRAM's
distance (114 to 135 ps among the eight), so the model erred only where a pick changed the distance
much. The ECO settings also named a 10 ps tolerance, which the common settings, read after them,
set to 8 ps.

Fix
---

The passes now choose, with the tap, zero to two BUFx4 delay buffers that stand at the tap in front
of the tap buffer. In a trial on the routed layout one delay buffer clocked each of the eight 34 to
37 ps later at SS, its own 45 ps less the 10 ps by which the tap buffer sped up on the sharper slew. Taps are sought up to 220 um away, so A0
reaches the root net. The wire and the gate's response to its slew are priced per stage as measured,
at 0.10 ps/um plus 0.00098 ps/um2 on extraction and 0.40 ps/um plus 0.0001 ps/um2 on the tree
stage's estimates. The tree stage's first pick takes 121 ps for the buffer and gate, where it took
the buffer's 60 ps alone. Both stages move only the SRAMs outside the tolerance, keep each SRAM's
best tap and count, and stop once a pass moves nothing. The wire model alone, tried before the delay
buffers, picked the same taps as release 3.0 and gave its final layout to the 0.1 ps.

The ECO from 3.0 log::

    flow: SRAM g_bank_pair\[0\].u_bank_pair.u_frame_a.u_macro, -2.2 ps ahead, tapped on clknet_0_core_clk through 0 delay buffers 214 um away, aimed at 33.0 ps
    flow: SRAM g_bank_pair\[1\].u_bank_pair.u_frame_a.u_macro, 8.3 ps ahead, tapped on clknet_0_core_clk through 1 delay buffer 108 um away, aimed at 37.4 ps
    flow: SRAM g_bank_pair\[1\].u_bank_pair.u_frame_b.u_macro, 3.9 ps ahead, tapped on clknet_0_core_clk through 1 delay buffer 110 um away, aimed at 38.5 ps
    flow: SRAM g_bank_pair\[2\].u_bank_pair.u_frame_b.u_macro, 40.7 ps ahead, kept on its tap, the nearest at 43.0 ps
    flow: SRAM u_kernel_queue.g_macro\[0\].u_sram.u_macro, 27.6 ps ahead, tapped on clknet_0_core_clk through 1 delay buffer 101 um away, aimed at 47.1 ps
    flow: SRAM u_kernel_queue.g_macro\[1\].u_sram.u_macro, 31.0 ps ahead, tapped on clknet_0_core_clk through 1 delay buffer 81 um away, aimed at 52.6 ps
    flow: 5 SRAM clocks tapped again in pass 1, the worst had missed the advance by 52.2 ps
    flow: SRAM g_bank_pair\[0\].u_bank_pair.u_frame_a.u_macro, 40.1 ps ahead, kept on its tap, the nearest at 42.7 ps
    flow: SRAM g_bank_pair\[2\].u_bank_pair.u_frame_b.u_macro, 39.8 ps ahead, kept on its tap, the nearest at 42.5 ps
    flow: 0 SRAM clocks tapped again in pass 2, the worst had missed the advance by 10.2 ps

A0 and B2 stay about 10 ps short of the plan, because one more delay buffer would put them near
5 ps.

Results
-------

Advance on the register mean at SS, flow's extraction, final layout:

======  ============  ============  ============  =========================
SRAM    Release 3.0   ECO from 3.0  Rebuild       Tap, delay buffers
======  ============  ============  ============  =========================
A0      -2.6 ps       40.1 ps       38.9 ps       root, 0
B0      43.8 ps       43.5 ps       44.3 ps       root, 0
A1      77.3 ps       42.0 ps       43.1 ps       root, 1
B1      78.2 ps       42.6 ps       43.5 ps       root, 1
A2      54.4 ps       54.1 ps       52.8 ps       root, 0
B2      40.1 ps       39.8 ps       47.2 ps       root, 0
Q0      27.2 ps       45.4 ps       45.8 ps       root, 1
Q1      30.6 ps       43.1 ps       52.3 ps       root, 1
======  ============  ============  ============  =========================

The gates stand 1.74 to 2.38 um from their pins in both layouts, as in release 3.0, and the gate
check (``flow/sram_gates.tcl``) passes. The clock tree check passes every SRAM and fails core_clk's
skew of 73.2 ps against 47 ps, as release 3.0 did, because the port branches clock the port
registers early on purpose.

``build/flow/reports/final_timing.txt`` of the ECO from 3.0::

    setup slow worst_ps -34.0
    hold slow worst_ps 22.0
    setup fast worst_ps 76.6
    hold fast worst_ps 5.1
    setup tns_ps -2228.1
    hold tns_ps 0.0
    hold_buffers 2280

===============================================  =============  =============  =============
Figure                                           Release 3.0    ECO from 3.0   Rebuild
===============================================  =============  =============  =============
Flow setup at SS, worst                          -24.6 ps       -34.0 ps       -21.8 ps
Flow setup at SS, total negative                 -1,969.4 ps    -2,228.1 ps    -1,772.5 ps
Flow hold at FF, worst                           +5.0 ps        +5.1 ps        +5.2 ps
Hold buffers of the tree stage                   1,035          1,035          531
Hold buffers in front of SRAM inputs             1,249          1,038          429
Hold buffers in the layout                       2,527          2,280          1,664
Cell area                                        3,949.4 um2    3,935.5 um2    3,885.5 um2
Sign-off setup at SS, worst                      -22.0 ps       -31.4 ps       -20.3 ps
Sign-off setup ends missed, total                165, 1.461 ns  172, 1.675 ns  138, 1.406 ns
Sign-off hold, worst                             +1.6 ps        +1.8 ps        +1.8 ps
===============================================  =============  =============  =============

The sign-off's electrical (13 of 13 items) and clocks (16 of 16) groups pass on both layouts, and
its slack group passes 35 of 36 items, failing setup at SS in func alone, as in release 3.0. Every
setup miss, in the flow and at sign-off, still starts at a fill input, the open item of release 3.0. In the ECO from 3.0 the worst, fill_tvalid into u_fill_port.ready, fell from -23.9 to
-34.0 ps in the flow. Its clocks moved by about 1 ps, and the rest lies in the fill inputs' late hold
repair, whose HB1xp67 now drives four loads in 45.0 ps against two in 36.1 ps. The worst fill data
input moved from -24.6 to -25.4 ps. The worst setup of any other path is +26.7 ps in the flow
(+27.9 ps in release 3.0).

The SRAM paths moved as their clocks did. In the ECO from 3.0, at sign-off, A0's input setup at SS
fell from 141.18 to 98.51 ps and A1's worst input hold at FF from 33.40 to 15.67 ps, and the queue
macros' reads into the address unit gained 14 ps (47.28 to 61.30 ps).

Not checked
-----------

Only the slack, electrical and clocks groups of the sign-off were run, and of the own checks only the
clock tree check and the gate check. Equivalence, power, IR drop, DRC and the hand-off views were
not run on either layout. The hold buffers that the tree stage puts on SRAM inputs in the rebuild
were not counted apart. Setup at 833 ps is still not met on the fill inputs.
