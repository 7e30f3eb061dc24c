Spare cell islands
==================

The first layout with spare cells for later metal-only changes (flow of commit c4dad6a), built
from the stitch stage on by ``make layout NUM_THREADS=4 LONG_THREADS=4`` in 80 s, checked by
``make checks``, and timed by two sign-off runs restricted to some groups. Synthesis, floorplan and
global placement are those of release 2.0. A rebuild of commit 699ecb8, which has no spares, in
the same way gave release 2.0's stage figures exactly, so the differences below come from the
spares.

Islands
-------

The stitch stage adds the islands after the chains are stitched and before legalization, so no
spare flop joins a chain. Every island holds the same mix, all RVT, with each input tied low:

==================  =====  ==========================================================
Cell                Count  Inputs on the island's TIELOx1 cells
==================  =====  ==========================================================
INVx1               1      A
BUFx2               1      A
NAND2x1             1      A, B
NOR2x1              1      A, B
AOI21x1             1      A1, A2, B
OAI21x1             1      A1, A2, B
XOR2x1              1      A, B
ICGx1               1      CLK, ENA, SE
SDFHx1              1      CLK, D, SE, SI
TIELOx1             3      at most 8 inputs each
==================  =====  ==========================================================

The gates, the clock gate and the ties are dont_touch. The flops are locked after legalization
instead, because a dont_touch instance refuses any change to its pins (ODB-0369, ODB-0370). A
trial with dont_touch flops still ran the clock tree stage, since their clock pins are tied and
no tree reaches them.

The layout holds 252 spare cells (189 spares and 63 ties) in 21 islands, 1.08% of its 23,404
placed cells and 30.62 of 3,562 um2 of cell area. Legalization left every island within 2.4 um
across (``reports/spares.txt``).

=========  ==================  ================================================================
Island     Centre, um          Place
=========  ==================  ================================================================
fill       (138.6, 170.4)      beside the fill port registers, in the fill band
kern       (56.4, 44.0)        beside the kernel port registers, between the queue macros
out        (280.8, 39.7)       beside the output port registers, at the east edge
axil       (157.5, 8.6)        beside the configuration port registers, at the south edge
channel0   (43.8, 140.7)       in pair 0's channel group
channel1   (148.4, 110.7)      in pair 1's channel group
channel2   (235.0, 120.4)      in pair 2's channel group
gap01      (98.6, 124.7)       halfway up the gap between B0 and A1
north1-4   y 169.3 to 169.6    fill band, x 5.6, 69.6, 173.6 and 245.6
south1-9   y 4.6 to 79.7       south band, where the global placement left cells out of reach
=========  ==================  ================================================================

The islands are placed where the global placement needs them: each added island goes to the
point that reaches the most logic cells still farther than 37.5 um from every island, and two
rounds of moving and dropping islands then take out those that the order of this choice left
over. On the final DEF,
``make check-spares`` measures from each logic cell's centre to the centre of the nearest cell of
an island::

    spares: 252 spare cells (189 spares and 63 ties) in 21 islands, 1.08% of 23404 placed cells
    spares: gap between pairs 0 and 1: gap01 50% up
    spares: worst distance 36.9 um, from g_bank_pair[2].u_bank_pair.shifted_rows[4]$_DFF_P_ at
            (239.79, 83.03) um to island south8 (at most 40)
    SPARES PASS

Without the gap island, 30 logic cells stand more than 40 um from every island, the farthest
52.7 um.

Timing
------

Slow corner for setup, worst corner for hold, from the flow's reports:

==========================  ============  ==========  ==========  ==========  ============
Stage                       Layout        Setup SS    Hold SS     Hold FF     Hold buffers
==========================  ============  ==========  ==========  ==========  ============
clock tree, repaired        2.0           +3.9 ps     +21.6 ps    +5.1 ps     1,391
clock tree, repaired        spares        +4.1 ps     +13.4 ps    +5.0 ps     1,386
routed, extracted           2.0           -1.7 ps     +13.9 ps    -3.5 ps     n/a
routed, extracted           spares        -10.2 ps    +13.3 ps    +0.6 ps     n/a
final                       2.0           +1.9 ps     +20.8 ps    +10.1 ps    2,414
final                       spares        +11.2 ps    +15.8 ps    +10.1 ps    1,987
final, sign-off             2.0           +2.1 ps                 +5.1 ps
final, sign-off             spares        +20.6 ps                +7.5 ps
==========================  ============  ==========  ==========  ==========  ============

The router finished with no overflow, no violation and no antenna. The spares draw 0.029 uW,
all leakage, in the power run's workload window, whose total fell from 32.221 to 31.717 mW with
the smaller count of hold buffers (594 of them in front of SRAM inputs, against 544).

Sensitivity
-----------

Small changes to the island plan changed the clock tree, the SRAM clock taps and the hold repair
far more than the spares' size suggests. Seven island plans gave these layouts:

============================  =======  ===============  ============  ============  ========
Plan                          Islands  Route            B0 advance    Hold buffers  Setup SS
============================  =======  ===============  ============  ============  ========
37 um, channel at grid point  21       1 edge overflow  n/a           n/a           n/a
37 um                         21       clean            71.9 ps       2,927         +7.6 ps
36 um                         22       clean            74.4 ps       1,821         +2.5 ps
38 um                         20       1 edge overflow  n/a           n/a           n/a
37 um, 5 um search            22       clean            56.5 ps       1,577         +14.7 ps
37 um, islands in 3 rows      22       clean            51.4 ps       1,982         +5.2 ps
37.5 um (kept)                21       clean            48.9 ps       1,987         +11.2 ps
============================  =======  ===============  ============  ============  ========

The clock tree check allows B0 at most 70 ps ahead of the register mean, and release 2.0 had it
at 68.0 ps, so the SRAM taps of pair 0 were already close to that limit. Both overflows lay on one
gcell edge over A2, where the channel data nets of pairs 1 and 2 cross. The kept plan passes both,
but a later change to the design or the flow can tip either again.

Checks
------

``make checks`` passed every check and self-test on this layout. The table gives what each check
that meets the spares does with them:

====================  ==================================================================
Check                 Treatment of the spares
====================  ==================================================================
check-floorplan       sets aside the 21 flops named as spares whose clock and scan input
                      are both on ties (``4072 scan flops ... 21 unclocked spare flops
                      set aside``); a clocked spare flop fails the chain check
gated-share           sets aside flops named as spares whose clock pin is on a tie; the
                      shares are release 2.0's (94.4% of 4,072 flops)
check-slvt            leaves the 252 spares out of the share (11.8% SLVT of 24,237
                      cells); its self-test pads the SLVT-heavy layout with 12 RVT spares,
                      which still fails
power-run             reports the spares' power in a line of its own
check-scan            needed no change, once the tie nets were named apart from the tie
                      cells; before that, the compilation of final.v stopped on 63
                      redeclared names
====================  ==================================================================

Four-state reset on RTL and netlist, the clock tree check and the channel checks needed no
change. Of the steps that CI runs on the placed layout, ``make equiv`` proved placed.v equal to the
RTL with the spares in it, and ``make early`` passed. The sign-off groups placement, structure,
equiv, clocks and constrained passed on the final layout (run so_spares), as did slack and
electrical (run so_slack), with 24,502 timed endpoints as in release 2.0.

Not run
-------

The whole sign-off was not run, so rtl, gatesim, routing, drc, lvs, power, ir and record are
unchecked with spares. The record check will see a cell area 0.6% below signoff9's and a
different setup slack. No metal-only change has yet been made with the spares.
