Clock insertion of the release 5.1 layouts
==========================================

The first layouts of the mended kernel port passed the sign-off (SIGNOFF PASS, 29 passed, on both
parts after the closing stage of run close1), but the project's clock tree check failed on both::

    clock tree: core_clk slow    mean insertion 339.1 ps (at most 330)  FAIL        (standard)
    clock tree: kern_registers   fast    latest register -7.3 ps ahead (8.0 ps ahead +- 15)  FAIL
    clock tree: core_clk slow    mean insertion 341.0 ps (at most 330)  FAIL        (compact)
    clock tree: SRAM g_bank_pair[0].u_bank_pair.u_frame_a.u_macro clocked 28.5 ps ahead ... FAIL
    clock tree: SRAM g_bank_pair[2].u_bank_pair.u_frame_b.u_macro clocked 28.0 ps ahead ... FAIL

Release 5.0's layouts had 328.8 and 323.3 ps. A rebuild of release 5.0 from its commit gave its DEF
be6d9887 again, so the flow repeats, and the new trees come from the new netlist (20,794 cells
against 20,583) and its placement. The spare-island change of commit 2c5ea9d is not the cause: the
standard layout with release 5.0's island script gave the same tree.

Cause
-----

The builder's reports show a tree a level deeper on both parts (path depth 6 to 7 against 5 to 6
on the standard part, 5 to 6 against 4 to 5 on the compact part). A trace of every register's
clock path in the final databases found the standard part's extra level at the top: the builder
put a BUFx24 at the core_clk pin (141, 3 um) that only repeats the pin's 81 um wire into the root
at (143, 83 um). On the compact part the leaves aimed at a slew of 93.8 ps (LPN-0154) where
release 5.0 aimed at 82.8 ps, and the builder took that aim from the libraries and the design.
On both parts the root, a single BUFx24, drives about 56 fF of long wires, and the SRAM taps and
port branches are hung on it later.

Trials
------

Each trial ran the clock tree stage and the rest of the flow on the same placed database, in a
folder of its own, and is read from the flow's final reports (mean insertion at SS of the
registers outside the port branches, the check's measure, and the count of hold buffers):

==================================================  ===================  ===================  ===================
Trial                                               Standard             Compact              Notes
==================================================  ===================  ===================  ===================
First layouts                                       339.1 ps, 1,619      341.0 ps, 2,167      checked above
No timing in the builder                            (426.3 ps)                                tree stage's mean
Sink clusters of 48 or 40                           (381.9 ps)                                tree stage's mean
Skew limit 80 or 90 ps, -may_skew 0, slew ratio     same tree                                 builder unchanged
1.7, buffer spacing 150 or 300 um
Pin repeater taken out                              330.2 ps, 1,665                           SRAMs 38 to 50 ps
Also no SRAM tap on the root net                    326.6 ps, 2,781                           SRAMs 9.5 to 35 ps
Leaf slew aim 82.8 ps                                                    333.3 ps, 1,932      SRAMs 42 to 57 ps
Leaf slew aim 75.0 ps, pin repeater taken out       330.4 ps, 2,382      338.2 ps, 2,366
Root split in two, RVT, with the two steps above    323.8 ps, 3,088      328.8 ps, 2,426      signed off, not kept
LVT root and the level below it                     302.6 ps, 2,354      307.9 ps, 1,815      an SRAM at 29.6 ps
LVT root alone, with the two steps above            312.7 ps, 1,770      317.2 ps, 1,979      kept
==================================================  ===================  ===================  ===================

Taking the SRAM taps off the root net left the SRAMs too late. The RVT root split in two was
built, signed off (SIGNOFF PASS on both parts) and passed every own check, but its two halves
and SRAM clocks that could no longer stand 50 ps ahead raised the hold buffers to 3,088 and
2,426, the compact part's over its bound of 2,352. The plan keeps the tree RVT unless the power
run shows LVT tree cells to cost less power than the hold buffers that they save, so the LVT
root was compared with the split by the power run of each signed-off layout (``make
power-run``, workload and idle):

============================  ===================  ===================  ===================  ===================
Power run, mW                 Standard, split      Standard, LVT root   Compact, split       Compact, LVT root
============================  ===================  ===================  ===================  ===================
Workload, whole block         38.534               38.285               38.386               38.373
Workload, tree cells          2.700 (242 cells)    2.630 (237 cells)    2.744 (276 cells)    2.770 (276 cells)
Workload, hold buffers        1.086 (3,088)        0.855 (1,770)        0.993 (2,426)        0.930 (1,979)
Idle, whole block             3.144                3.078                3.168                3.187
Idle, tree cells              1.122                1.060                1.165                1.189
============================  ===================  ===================  ===================  ===================

With the LVT root both parts draw less in the workload, by 0.249 and 0.013 mW, because the hold
buffers that it saves draw more than the tree gains. In idle the standard part draws 0.066 mW
less and the compact part 0.019 mW more, where the hold buffers hardly switch and the tree's own
power decides. The split layouts' power runs are those of their sign-off (``make signoff-part``
at commit 132e337), and the LVT root's those of runs signoff17 and signoff18.

Commits 132e337 and b192f2a hold the kept steps: the flow passes the builder a slew base of 33.1
ps (an aim of 82.8 ps), takes out a buffer that only repeats a clock pin's wire, and makes
core_clk's root buffer BUFx24_ASAP7_75t_L.

Result
------

The kept layouts were signed off in runs signoff17 (standard, DEF 0e4ae4bf) and signoff18
(compact, DEF bf639824), with SIGNOFF PASS and every own check passing:

============================================  =========================  =========================
Clock tree check                              Standard                   Compact
============================================  =========================  =========================
Mean insertion at SS (at most 330 ps)         312.7 ps (339.1 first)     317.2 ps (341.0 first)
Skew outside the port branches at SS          31.7 ps                    36.0 ps
SRAM advances (50 +- 20 ps)                   38.9 to 48.0 ps            42.4 to 56.6 ps
Hold buffers                                  1,770                      1,979 (at most 2,352)
============================================  =========================  =========================

The sign-off's own measure of the mean clock latency (clock_latency_ns) was 295.1 and 293.4 ps.

Not checked
-----------

The trials were judged on the flow's own extraction, not the sign-off's, and only the split and
the kept layouts were signed off. The LVT root raises the leakage of one cell, which the power run
counts.
