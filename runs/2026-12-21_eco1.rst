Timing ECO, first pass
======================

The ECO stage reads the routed database, extracts it, matches cfg_clk's insertion to core_clk's again,
repairs setup and hold, and routes the edits incrementally.

The first pass did not end. The loop that matches the two clocks removed a delay buffer of cfg_clk, found
cfg_clk 12 ps early, added one back, found it 22 ps late, and went on (809 warnings of STA-3192 about the new
buffer's net in 2.5 minutes) until it was stopped. A buffer on the root moves the insertion by about 34 ps
on extracted wires, so a tolerance of 8 ps can never be met.

Fix: the loop moves in one direction only and ends where a step would turn back, so the gap stays within
one buffer's delay, and it stops after 40 steps in any case. The check on clock_tree.txt allows 30 ps.

========================================  ============  ============
Figure                                    Before ECO    After ECO
========================================  ============  ============
core_clk mean insertion, extracted        372.4 ps      372.4 ps
cfg_clk mean insertion, extracted         395.2 ps      362.1 ps
cfg_clk delay buffers                     7             6
Fast hold WNS                             -0.9 ps       +0.7 ps
Slow setup WNS                            +27.7 ps      +27.7 ps
========================================  ============  ============
