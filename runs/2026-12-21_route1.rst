Routing, first passes
=====================

The routing stage was brought up on the clock tree database of the run before (hold met with estimates).

Three faults stopped or slowed the first passes:

- Filler placement stopped with ``[ERROR DPL-0050] No fillers found for LVTN``. Rows that hold LVT or SLVT
  cells need filler of their own flavor. With all three flavors given, the rows took 1,005,875 filler
  cells, nearly all of the half-site kind.
- Hold repair on the global routes at 0 ps margin added 1,948 buffers, although the worst hold slack was
  -0.4 ps. The repair also padded ends that met hold narrowly.
- After extraction, core_clk's mean insertion was 389.2 ps and cfg_clk's 425.6 ps, 36 ps apart, although
  the placement estimates had matched them within 4 ps. The long core_clk wires route on M6 and M7, which
  the M5 estimate overprices.

Fixes: decap cells of every flavor, largest first, then filler cells fill the rows before detailed routing,
so that the router sees the decaps' M1 and no cell lands beside a finished wire (about 115,000 physical
cells). Hold repair pads only the ends that miss its margin. The insertion of cfg_clk is matched again on
extracted wires in the ECO stage (see the ECO record).

Global routing left 2 to 5 gcell edges over the capacity that the 25% layer adjustment leaves, and none over
the tracks themselves. The stage now judges overflow against the tracks and stops before detailed routing
on any overflow or on setup worse than -20 ps. Detailed routing ended with no violation after 5 iterations,
in about 10 s on 8 threads.

===============================  ===========  ===========
Figure                           First pass   Kept
===============================  ===========  ===========
Hold buffers on global routes    1,948        4
Filler and decap cells           1,005,875    about 115,000
Router violations                0            0
Slow setup WNS, extracted        +17.2 ps     +27.7 ps
Fast hold WNS, extracted         +12.1 ps     -0.9 ps (ECO repairs it)
===============================  ===========  ===========
