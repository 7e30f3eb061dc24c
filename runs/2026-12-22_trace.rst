Trace of the clock tree loss from release 1.1 to release 2.0
============================================================

Release 2.0 closed setup at SS with +2.1 ps against +18.4 ps in release 1.1, and its layout holds
2,414 hold buffers against 1,410. This record traces the loss on three routed layouts by one
measure, before any layout of release 2.1:

==========  =========================================================  ===========
Label       Layout                                                     Final DEF
==========  =========================================================  ===========
1.1         release 1.1 (the ECO layout)                               d6711c39
gated1      first layout with gated SRAM clocks, no channel regions    652d26aa
2.0         release 2.0 (signoff9)                                     4fca67a1
==========  =========================================================  ===========

Each figure below comes from the sign-off's own run of that layout: the mean register insertion is
the sign-off's reference arrival of each clock (the measure that the integration notes give), the
clock tree's structure is read from the final DEF by ``scripts/clock_trace.py``, and the port paths
are timed by ``scripts/trace_paths.tcl`` in OpenSTA on the sign-off's database, extraction and
libraries of each corner with the func constraints. Its worst fill_tdata slacks equal the
sign-off's (+2.1 ps on release 2.0).

Mean register insertion
-----------------------

========  ============  ==============  ==============  ==============  ==============
Layout    core_clk SS   cfg_clk SS      core_clk TT     core_clk FF     Setup WNS SS
========  ============  ==============  ==============  ==============  ==============
1.1       308.4 ps      305.3 ps        219.6 ps        168.8 ps        +18.4 ps
gated1    333.5 ps      335.8 ps        238.3 ps        183.8 ps        +9.5 ps
2.0       373.4 ps      368.4 ps        270.4 ps        211.6 ps        +2.1 ps
========  ============  ==============  ==============  ==============  ==============

The gates cost 25.1 ps of mean insertion and the regions another 39.9 ps, by the same measure.

Tree structure
--------------

Registers of core_clk, split into the 1,065 channel registers of the three bank pairs and the
2,873 others. Depth counts the buffers from the clock pin to the register, and wire adds up the
distances between the cells of that path (um, Manhattan).

========  ====================  ====================  ===========================  =========================
Layout    Depth, other/channel  Wire, other/channel   Tree buffers at the channel  Root buffer
          (mean)                (mean, um)            registers, in the strip
========  ====================  ====================  ===========================  =========================
1.1       5.1 / 5.2             137 / 164             20 of 83                     (138.8, 80.5), mid-die
gated1    5.9 / 6.0             178 / 230             21 of 83                     (143.6, 72.9), mid-die
2.0       8.9 / 8.1             243 / 291             0 of 105                     (138.8, 2.2), at the pin
========  ====================  ====================  ===========================  =========================

The strip is the channel region of release 2.0, applied to all three layouts. In release 2.0 no
clock buffer that feeds a channel register stands in its channel: the placer keeps every cell that
is not in a channel's group out of the region, and the tree builder places its cells clear of it.
The tree builder's own log gives the same picture: the 1.1 tree had a path depth of 6 to 7 buffers
and a latency of 331 to 346 ps by the flow's estimate, the 2.0 tree a depth of 8 to 12 and 392 to
408 ps. For release 2.0 the builder reported that it had chosen its deep form, which joins far
cells in twos to fours from the root at the clock pin, and that its routing reserve of 57 ps used
up the skew limit of 30 ps that the flow gives it.

The clock gates with the widest spread of registers set how late the balanced tree must be. On the
2.0 placement the address unit's held-request gate spans 152 um (south band to the fill band),
the two fill port gates and the tile loader's write gate 210 to 215 um along the fill band, and
each channel's write gate sits at the top of its channel with registers down to 40 um below.
Behind these gates the tree takes 165 to 230 ps by the flow's estimate, against about 85 ps behind
a compact gate.

Port paths
----------

The port budgets count from the mean register arrival (the reference register's clock pin), and
the 5% OCV applies to the reference's clock path and the capture clock path each, with no common
path credited. The worst fill_tdata paths:

======  =========  ===========================  ===============  ==============  ========
Layout  Check      Cells between port and flop  Reference clock  Capture clock   Slack
======  =========  ===========================  ===============  ==============  ========
1.1     setup, SS  HB1 input buffer, 2 x HB2    333.7 ps late    280.9 ps early  +25.3 ps
gated1  setup, SS  HB3, HB2, BUFx4              360.7 ps late    304.5 ps early  +45.1 ps
2.0     setup, SS  2 x HB3, BUFx4               402.6 ps late    333.4 ps early  +2.1 ps
1.1     hold, FF   BUFx4, HB3                   155.4 ps early   183.9 ps late   +11.8 ps
gated1  hold, FF   BUFx4, HB3                   169.7 ps early   198.4 ps late   +11.0 ps
2.0     hold, FF   BUFx4, HB3                   194.4 ps early   231.4 ps late   +12.4 ps
======  =========  ===========================  ===============  ==============  ========

The fill registers stand in the fill band, the farthest registers from the clock pin, so their
clock is early against the reference at SS and late against it at FF, where cell delays weigh
less than wire. At FF a fill register of release 2.0 is clocked 37 ps after the reference, which
with the 8 ps uncertainty and 3 ps of hold time asks 48 ps of the input path: the port buffer gives
20 ps and an HB3 the rest. The same HB3 costs about 80 ps at SS. Where the reference moves later at
SS by the OCV of a longer tree, a second delay cell tips the path. The worst path of releases 1.1
and gated1 was fill_tvalid into the fill port's ready register (+18.4 and +9.5 ps), whose
reference clock rose by 27 ps and capture clock by 13 ps from 1.1 to gated1.

Hold buffers: 1,410 in 1.1 (325 on SRAM inputs), 1,407 in gated1 (194), 2,414 in 2.0 (544), of
which 22, 10 and 17 stand inside the channel strips.

Causes
------

First step, the gates (1.1 to gated1, +25.1 ps of mean insertion, setup +18.4 to +9.5 ps). The
mean register path gained 0.8 buffer levels and 41 um of tree wire, 66 um for the channel
registers, while the fill port's registers gained less, so the budgets' reference moved later than
the fill port's clock. The tree run of gated1 is not kept, so why the builder added the level was
not isolated; the measured change is one more trunk level above the gates and longer branches to
the channel registers.

Second step, the regions (gated1 to 2.0, +39.9 ps, setup +9.5 to +2.1 ps, 1,007 more hold
buffers). The channel strips kept the tree's cells out, so the channel registers were reached by
longer wires from outside (0 of 105 buffers in the strips), and the builder switched to its deep
form with the root at the pin: 8 to 12 levels instead of 5 to 7. The later tree raised every
port register's hold need at FF through OCV, and the fill inputs took a second delay cell.

Steps that return each share
----------------------------

Tree-stage probes on the placed database of release 2.0 (its placement unchanged, the tree stage
alone run again with one change each, four threads; flow's estimate with clock wires on M5, so
its insertion reads about 50 ps above the sign-off's):

===============================================  ==========  ==============  ===========  ==============
Tree stage of the 2.0 placement                  Depth       Tree latency    Mean (flow)  Hold buffers
===============================================  ==========  ==============  ===========  ==============
as built (reproduces release 2.0's stage)        8 to 12     392 to 408 ps   423.0 ps     1,391
channel regions lifted while the tree is built   9 to 11     371 to 388 ps   399.1 ps     1,092
skew limit 70 ps                                 7 to 8      352 to 374 ps   384.4 ps     1,309
skew limit 70 ps, leaf slew aim 1.5 times        5 to 7      324 to 356 ps   362.4 ps     1,099
regions lifted, 70 ps, aim 2 times               5 to 6      343 to 362 ps   375.4 ps     1,033
regions lifted through repair, 70 ps, aim 2.5x   5 to 7      319 to 340 ps   350.9 ps     959
wide gates split into copies (60 um)             7 to 9      398 to 411 ps   426.3 ps     1,009
split, 70 ps, aim 1.5 times                      6 to 7      355 to 379 ps   386.9 ps     672
===============================================  ==========  ==============  ===========  ==============

The regions' share comes back when the tree's cells may stand in the channels (the regions lifted
while the tree and its repairs run, and every cell then standing in a strip joined to its group)
and when the builder is given a skew limit that its routing reserve does not use up, which drops
its deep form. The gates' share, one trunk level, comes back with the larger leaf slew aim, which
shortens the tree by one to two levels. Splitting the wide gates does not shorten the tree but
saves hold buffers. Each probe's slew at the registers stays under 80 ps. The flow's setup
figure at the tree stage is only the point where repair stopped and does not rank the probes; the
routed layouts of release 2.1 are judged by the sign-off.
