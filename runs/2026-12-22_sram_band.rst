Band of SRAM clock advance at 833 ps
====================================

Each of the eight SRAMs takes its clock from the core_clk tree through a tap buffer and its own
clock gate, and the flow plans it 50 ps ahead of the register mean, within 20 ps. The advance
moves three kinds of paths of each SRAM, and this record derives from the sign-off timing of
release 3.0 in func mode how far the advance can go at 833 ps before one of them falls below the
flow's margin. The slacks are the sign-off's (``timing/func/SS`` and ``timing/func/FF`` of the
release 3.0 sign-off, run signoff12), and the advances are those of the flow's final report on its
own extraction (``final_sram_advance.txt``).

How the slacks move
-------------------

An SRAM clocked d ps earlier at SS launches its reads d ps earlier, so its read paths gain d ps of
setup at SS, and its inputs are captured d ps earlier, so they lose d ps of setup at SS. At FF the
same change moves the SRAM's clock by only r times d, and the hold of its inputs at FF gains that
much. The tree's cells take about 0.55 of their SS delay at FF, while the SRAM clock's wire keeps
its delay. The five SRAMs that moved in run sram_taps give r from their advance at both corners,
before and after:

======  ==============  ==============  =====
SRAM    Change at SS    Change at FF    r
======  ==============  ==============  =====
A0      +42.7 ps        +19.1 ps        0.45
A1      -35.3 ps        -17.7 ps        0.50
B1      -35.6 ps        -18.5 ps        0.52
Q0      +18.2 ps        +11.5 ps        0.63
Q1      +12.5 ps        +7.0 ps         0.56
======  ==============  ==============  =====

B0, A2 and B2 did not move and take the mean, 0.53. The shift holds where the netlist stays the
same. In run sram_taps the sign-off read A1's worst input hold at FF as 15.67 ps, against 15.70 ps
shifted from 33.40 ps, and B1's as 24.63 ps against 24.48 ps. A0's input setup at SS fell from
141.18 to 98.51 ps, against 98.48 ps shifted.

Figures
-------

Slacks in ps at 833 ps, func mode. Read setup is the worst setup at SS of the paths that start at
the SRAM's read data, input setup the worst setup at SS at its input pins, and input hold the worst
hold at FF at those pins. The sign-off lists each endpoint's worst path only. The 100 ends of a bank
pair's reads take their worst paths from the pair's own registers, so for the banks the table gives
the worst slack of those ends, which the read paths can only exceed (marked ≥). Q0's read paths
into the address unit are the worst at their ends, and Q1 shares those ends.

======  =========  =========  ===========  ===========  ==========
SRAM    Advance    Advance    Read setup   Input setup  Input hold
        at SS      at FF      at SS        at SS        at FF
======  =========  =========  ===========  ===========  ==========
A0      -2.6       1.4        ≥ 159.60     141.18       12.61
B0      43.8       23.6       ≥ 159.60     214.15       10.00
A1      77.3       47.9       ≥ 175.34     187.10       33.40
B1      78.2       48.7       ≥ 175.34     180.26       42.98
A2      54.4       31.1       ≥ 182.41     273.21       13.45
B2      40.1       20.6       ≥ 182.41     271.47       8.01
Q0      27.2       21.5       47.28        297.59       12.87
Q1      30.6       23.8       ≥ 47.28      307.81       16.77
======  =========  =========  ===========  ===========  ==========

The margins are the ECO stage's. Setup keeps 10 ps, and the SRAM inputs keep 14 ps of hold.
Each end below is the advance at SS at which one slack, less its margin,
reaches 0, with the netlist as it is:

* lowest advance by the reads: advance - (read setup - 10)
* lowest advance by input hold: advance + (14 - input hold) / r
* highest advance by input setup: advance + (input setup - 10)

======  ==============  ==============  ==============
SRAM    Lowest, reads   Lowest, hold    Highest
======  ==============  ==============  ==============
A0      ≤ -152.2        0.5             128.6
B0      ≤ -105.8        51.3            247.9
A1      ≤ -88.0         38.5            254.4
B1      ≤ -87.1         22.5            248.5
A2      ≤ -118.0        55.4            317.6
B2      ≤ -132.3        51.4            301.6
Q0      -10.1           29.0            314.8
Q1      ≤ -6.7          25.7            328.4
======  ==============  ==============  ==============

The band
--------

The top of the band is set by A0's input setup. A0 had 141.18 ps of setup at SS while clocked
2.6 ps late, so it may run up to 128.6 ps ahead before its inputs keep less than 10 ps. Every other
SRAM allows 247.9 ps or more.

The bottom of the band by the read paths is set by the queue macros. Q0's reads into the address
unit kept 47.28 ps at SS at an advance of 27.2 ps, so they keep 10 ps down to an advance of
-10.1 ps. Q1 shares those ends, and its bound gives -6.7 ps at most. The banks' reads allow
-87 ps or less.

The bottom by input hold lies at 55.4 ps (A2), 51.4 ps (B2) and 51.3 ps (B0), at or just above the
advance that each of them has. This end follows the hold repair and not the clock. The ECO stage
repaired every SRAM input to 14 ps of hold on its own extraction, which reads these inputs a few ps
above the sign-off (B2's worst input holds 14.43 ps in the flow and 8.01 ps at sign-off).
Most of the 14 ps is kept for that gap, so applying the margin to the sign-off's slack counts the
gap twice. With only the 5 ps that the margin keeps for the chip's flat timing, the hold end falls
to 38.5 ps (A2). Below the hold end the ECO stage adds delay cells in front of the inputs, which
cost their setup at SS. In run sram_taps A1 was clocked 35.3 ps later and its input setup gained
32.3 ps, the hold cells taking the other 3 ps.

==========================================  ==============  ==============
Margins                                     Lowest          Highest
==========================================  ==============  ==============
Setup 10 ps, reads and inputs               -6.7 ps         128.6 ps
Input hold 14 ps, no new hold cells         55.4 ps         128.6 ps
Input hold 5 ps, no new hold cells          38.5 ps         128.6 ps
==========================================  ==============  ==============

The planned 50 ± 20 ps (30 to 70 ps) lies inside the setup band, with 37 ps to spare at the bottom
and 59 ps at the top. At the lower half of the plan the inputs of A2, B2 and B0 need the hold cells
that the ECO stage adds, which their 214 ps or more of input setup covers.

Not checked
-----------

Only func mode at SS and FF was read. Shift mode gives the same input hold at FF and more than
4 ns of setup. The ratio r of B0, A2 and B2 is the mean of the other five and was not measured.
The banks' read setup is a bound, so their lowest advance by the reads may lie lower still. The
SRAMs have one timing view for every corner, so their own setup, hold and read delay are the same
at SS and FF (50 ps, 50 ps and 239.8 ps).
