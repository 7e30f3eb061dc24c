Release 2.1 layouts with the spare islands
==========================================

With the spare islands merged (``spares1``), the stitch stage places 21 islands of 12 cells after
the chains, so the placement and everything after it changed. Each layout below was built by
``make layout`` with 4 and 8 threads and, where it reached the end, judged by ``signoff run
signoff/frc_sampler.toml --only slack,electrical,clocks``.

==================================  ========  =======  ===============  =======================  ============  ==========
Layout                              Setup SS  Hold FF  core / cfg SS    Hold buffers all / SRAM  SRAM advance  Final DEF
==================================  ========  =======  ===============  =======================  ============  ==========
tree2a, spares on commit 921d5dc    +19.5 ps  +8.0 ps  308.0 / 288.2    1,311 / 21               36.0 to 47.0  332a4299
tree2b, cfg_clk trimmed             -15.6 ps  (flow)   flow: 0.1 apart  1,252 / 11               37.0 to 48.0  not judged
tree2c, shift margin 5 at the tree  stopped                                                                    none
tree2d, commit 27abe9d (so21_4)     +17.3 ps  +2.3 ps  306.2 / 309.1    1,315 / 33               34.8 to 47.9  c5892ec6
==================================  ========  =======  ===============  =======================  ============  ==========

tree2c stopped in routing: 1 gcell edge over its tracks, over bank A2.

Every check of the three groups passed on tree2a and tree2d. tree2d is the release 2.1 layout,
and a second build of the same commit gave the same DEF.

cfg_clk
-------

On tree2a the sign-off put cfg_clk's mean insertion 19.8 ps before core_clk's, although the flow
had matched it. The flow delays cfg_clk at its root with whole BUFx4 cells, about 40 ps each at SS,
and its loop stops where one more step would turn back, so the gap can stay half a buffer wide.
On extracted wires the ECO stage had taken two buffers out and left a 23.1 ps gap. A trim step now
follows the whole buffers: a late clock loses one more buffer, then one more buffer of five sizes
may join the chain and the chain's buffers are sized one at a time, whichever brings the gap
nearest to zero. The flow then left 0.7 ps, and the sign-off 2.9 ps (tree2d).

Shift hold at the end of the ECO stage
--------------------------------------

tree2b repaired shift hold with no margin at the clock tree stage. The ECO stage's last round
then repaired shift hold on extracted wires with its 10 ps margin and put an HB1 cell in front of
the fill port's ready register, whose func setup path from fill_tvalid no later repair sees:

::

    fill_tvalid (in) ... hold5635/Y (HB1xp67_ASAP7_75t_R) 30.6 ps ... u_fill_port.ready/D
    -15.6   slack (VIOLATED)

The clock tree stage keeps its 5 ps margin for shift hold again, so that the routing and ECO
stages' func repairs see those cells. The func margin of that stage stays at 0.

Global routing over the abutted pairs
-------------------------------------

tree2c stopped before detailed routing on one gcell edge at (225.7, 155.6) um, over bank A2, where
the write data that pairs 1 and 2 share (nets of channel_data[199] and [225]) crosses the abutted
macros. The macros block M1 to M4, so M6 is the only horizontal signal layer over them, and it was
the busiest layer (15.8%). M6 and M7 carry no cell pins, and the router now keeps 10% of their
tracks back instead of 25%. Global routing of tree2d ended with no edge over its tracks.

Tried and left
--------------

Two further changes were built and left, because each moved the SRAM clock taps out of their band.
Keeping the islands 8 um clear of every macro clock pin, so that the clock tree stage could stand
the queue macros' gates beside their pins, changed the islands' places and with them the tree:
four SRAMs left the 50 +- 20 ps band (15.4 to 74.3 ps), and the layout held 1,640 hold buffers, 206
on SRAM inputs. Adding delay buffers in front of the gates of early SRAMs, with taps chosen early on
purpose, left bank B2 at 19.9 ps, because no tap near it arrived early enough, and the clock tree
stage then put 538 cells on shift hold. The tap passes are sensitive to small changes of
placement: a plan of the islands that moves one island shifts the tree's taps by a level.

In tree2d the clock gates of banks A1 and B1 stand 10.4 and 8.4 um from the edge of their macro,
and the gates of the queue macros 16.1 and 12.0 um, against 1.1 to 2.3 um in release 2.0 by the
same measure. Legalization
moved them from the spot beside the pin, which the channel strips' joined tree and hold buffers
and the island south1, between the queue macros, now share. Their enables meet setup at SS with
168.8 ps or more, and every SRAM clock stays in its band.

The release layout by the trace's measure
-----------------------------------------

``scripts/clock_trace.py`` on tree2d with its sign-off (``signoff10``), beside the three layouts of
``trace``:

========  ============  ====================  ====================  ===========================  ==============
Layout    Mean SS       Depth, other/channel  Wire, other/channel   Tree buffers at the channel  Hold buffers
                                              (mean, um)            registers, in the strip      in the strips
========  ============  ====================  ====================  ===========================  ==============
1.1       308.4 ps      5.1 / 5.2             137 / 164             20 of 83                     22
2.0       373.4 ps      8.9 / 8.1             243 / 291             0 of 105                     17
2.1       306.2 ps      5.1 / 5.0             240 / 253             44 of 64                     6
========  ============  ====================  ====================  ===========================  ==============

Of the 2.1 buffers that feed channel registers, 32 of 36 leaf buffers and 12 of 28 upper ones stand
in their strip. The hold buffers on input ports number 690, of which 415 on fill_tdata (622 in
release 2.0), 33 stand in front of SRAM inputs and 506 in front of scan inputs.
