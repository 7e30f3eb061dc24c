Starting utilization, third floorplan
=====================================

After the second floorplan overflowed over the abutted pairs 0 and 1 (see its record), the third put
the backs of pairs 1 and 2 together instead, and kept the open gap between pairs 0 and 1, where the
horizontal routes across the bank row had crowded. It ran in a scratch copy of the flow::

    floorplan: core 279.396 x 174.690 um, aspect 1.599, utilization 47.0%
    floorplan: bank row at y 82.848, channels [19.994, 19.994, 20.008] um, gaps between pairs [19.886, 0.0] um

Pair 1 spans x = 108.5 to 195.0 um and still holds the core center (141.9 um), and the row select was
placed under it (mean x of its cells 122.0 um). The layout placed at -32.8 ps, routed with no overflow,
and closed functional timing with 1,120 hold buffers. The whole sign-off then failed on one item::

    fail hold/shift/SS: -0.010828 ns (at least 0), scan_in[11] to u_horizontal_filter.group_sum[0][26]$_DFF_P_/SI; 3 of 10072 endpoints miss

The three paths run from scan inputs to chain heads and are timed in shift mode only. The ECO was
given a shift-mode hold repair on extracted wires. At a margin of 5 ps it added 45 buffers and at
20 ps 1,689, but the three endpoints stayed 11 to 14 ps short in sign-off, so the router's timing of
these input paths differs from the sign-off's, which was not traced in the time left.

=============================  ================  =====================  =====================
Figure                         Signed-off plan   Pairs 1 and 2 abutted  With shift hold ECO
=============================  ================  =====================  =====================
Utilization at floorplan       42.0%             47.0%                  47.0%
Placed setup WNS               -6.5 ps           -32.8 ps               -32.8 ps
Hold buffers, final            2,197             1,120                  2,854
Sign-off slack                 pass              shift hold -10.8 ps    shift hold -14.5 ps
=============================  ================  =====================  =====================

The third floorplan was not adopted, and the signed-off layout keeps the planned one. The changes it
needed (the abutment setting of the floorplan script, the shift-mode hold repair in the ECO, and a
floorplan check that asks for the row select under pair 1 in place of a centered pair 1) are not in
the repository. The target stays open in signoff/pending.
