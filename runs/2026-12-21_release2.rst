Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit f3a5529 beside the
project's lock, with an empty build folder. It built release 1.0 from synthesis to GDS, then the
ECO of release 1.1 on that layout, ran the sign-off of both configurations side by side with 4
jobs each and the release bars, under which an open item fails, and then the project's own checks
of both layouts and the 1.1 bench on the 1.0 RTL. It took 28 min 46 s.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  bench        15 of 15 items passed, 549 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 80 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  bench        16 of 16 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    make: the 1.1 bench fails on the 1.0 RTL, as it must
    make: sign-off passed for frc_sampler frc_sampler_eco1

Both reports give release true and no check left out. The 1.0 layout came out with the DEF of
release 1.0 (sha256 59131ce7...) and the ECO layout with the DEF of the working build
(d6711c39...), and every figure of both runs equals the working build's to the last digit, so
both flows repeat exactly at their pinned thread counts. The record check found every figure of
each configuration within its bar of runs/signoff.csv. The goals of the ECO configuration held:
2.0 cycles per pixel, 23 cycles of latency, and the frozen figures below.

=============  =====  =====
Figure         Run    Bound
=============  =====  =====
cells_added    36     54
cells_removed  28     28
cells_moved    0      0
cells_resized  0      none
nets_rerouted  123    194
=============  =====  =====

Worst slack in ps, in the sign-off of each layout:

=====  ======  =============  ==============  =============  ==============
Mode   Corner  Setup 1.0      Setup 1.1       Hold 1.0       Hold 1.1
=====  ======  =============  ==============  =============  ==============
func   SS      +19.0          +18.4           +29.2          +29.2
func   TT      +112.1         +111.7          +17.2          +17.2
func   FF      +160.1         +160.1          +5.8           +5.8
shift  SS      +2,883.8       +1,629.9        +29.2          +29.2
shift  TT      +3,088.6       +1,743.1        +17.2          +17.2
shift  FF      +3,203.2       +1,805.5        +5.8           +5.8
=====  ======  =============  ==============  =============  ==============

The shift setup of 1.1 is lower because its shift mode times scan_en, whose worst path runs
through a scan_out gate to scan_out[14] within the tester's 1.5 ns on each side. The 1.1 sign-off
times 24,478 ends against 20,367 and holds 11 exceptions against 12. Both rtl checks note 399 of
14,450 compare points resting on 20,000 random cycles.

The own checks all passed on both layouts: the four-state reset check on the RTL and the final
netlist (the patched RTL and the ECO netlist for 1.1), the scan shift of all 16 chains, the SLVT
share, the clock trees and SRAM advances, the floorplan check (24 of 24 on each), the macro power
from each sign-off's report, and the self-test of every check on its bad inputs, those of the
cone and figure scripts of the ECO included. The 1.1 bench failed its realign and cases runs on
the 1.0 RTL and passed the ten others.

In the same clone the hand-off views of both releases were built and read back afterwards
(``make handoff handoff-check`` and ``make handoff-eco1 handoff-check-eco1``). Both ended with
``make: hand-off check passed``. The 1.1 views have the sizes of the 1.0 views to within a few
bytes (GDS 43.5 MB, LEF 104 kB, netlist 2.9 MB, Liberty 1.6 MB each, SPEF 32.6 MB each, shift SDC
3.8 kB), the models came within 1.39 ps (SS) and 0.58 ps (FF) of the block, and on the hand-off
SPEF the worst slacks came within 4.3 ps of the sign-off's and every end within its tolerance::

    handoff spef: func   SS     setup       17.95      18.42      -0.47      42.0  pass
    handoff spef: shift  SS     setup     1629.35    1629.92      -0.57      42.0  pass
    handoff spef: shift  FF     hold        10.06       5.77       4.29      16.0  pass
    handoff spef: mode   corner check  paired only s/o only r/b   lowest  highest tolerance  (ps, every end)
    handoff spef: shift  SS     setup   14299        0        0   -41.33    14.88      42.0  pass
    handoff spef: shift  SS     hold    14299        0        0    -9.11    33.74      34.0  pass

A rehearsal of the same command in a fresh clone of commit 0f26d9e, before the 1.1 bench on the
1.0 RTL and the end-by-end SPEF comparison were added, gave the same verdicts and figures in
27 min 42 s.

Two further DRC draws on the 1.1 layout in the working build (``signoff run
signoff/frc_sampler_eco1.toml --only drc --seed 2`` and ``--seed 3``, DEF d6711c39...) were clean
as well::

    PASS  drc          3 of 3 items passed, 1075 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others

Not checked here: each DRC draw reads 105 of the die's 522 windows. The draws may overlap, so at
most 315 windows of the 1.1 layout were read, and the rest of the die is unchecked by the deck. Paths through the SRAMs rest on their typical timing view and are
estimates. The TT corner has no hand-off SPEF and is not compared.
