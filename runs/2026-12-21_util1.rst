Starting utilization, second floorplan
======================================

The floorplan of the signed-off layout holds 42.0% at the floorplan stage against the target of 47%.
The cells take 3,059 um2 with scan flops, about half of the 6,000 um2 that the outline was sized for,
and the bank row sets the core width: three pairs of 86.5 um and two gaps of at least 14 um need
287.5 um, so at 1.6:1 no core with open gaps between every pair reaches 47% (44.5% at 14 um, 42.0% at
the planned 18 um).

The architecture lets neighboring pairs abut instead. A second floorplan, in a scratch copy of the flow,
put the back of pair 1 against the back of pair 0 and kept one open gap, between pairs 1 and 2::

    floorplan: core 279.396 x 174.690 um, aspect 1.599, utilization 47.0%
    floorplan: bank row at y 82.848, channels [19.994, 20.008, 19.994] um, gaps between pairs [-0.0, 19.886] um

It met the target at the floorplan, but pair 1 then stands 10 um west of the core center, and the layout
failed at the first place where it was judged against the signed-off one:

- Placed setup fell to -109.1 ps in the address unit (4 endpoints), on one full adder that drives a
  long wire to the address register of the far pair. The clock tree stage repaired it (+5.7 ps at SS).
- Global routing stopped with 4 gcell edges over their tracks, all on horizontal layers at y = 155.6 um
  over the abutted macros B0 and A1 (x 104.9 to 115.1 um). The 18 um gap had carried those routes
  across the bank row, and over the macros only the layers above their M4 obstructions remain.

=============================  ================  =====================
Figure                         Signed-off plan   Pairs 0 and 1 abutted
=============================  ================  =====================
Core                           295.5 x 184.7 um  279.4 x 174.7 um
Utilization at floorplan       42.0%             47.0%
Placed setup WNS               -6.5 ps           -109.1 ps
Setup after the clock tree     +26.5 ps          +5.7 ps
Global route overflow          0                 4 gcell edges
=============================  ================  =====================

The second floorplan was not taken further, and the signed-off layout keeps the planned floorplan. The
target stays open in signoff/pending. An opening in the power straps over the abutted macros, or a
floorplan that abuts pairs 1 and 2 as well with pair 1 on the center, are the next tries; neither was run.
