Compact floorplan at global route
=================================

The compact part is release 3.1's design on 566 rows of core, 279.612 by 152.82 um, in a die of
283.932 by 157.14 um (44,617 um2). Its floorplan keeps everything from the north edge down to the
bank row's south edge as release 3.1 has it, measured from the north edge, and lowers the south
band from 80.7 to 58.8 um. The floorplan was judged at global route before any later stage, on the
placed design of commit af5964d, with ``make congestion PART=compact NUM_THREADS=4 LONG_THREADS=4``
and ``make timing PART=compact``. The standard part's placed design, whose placed DEF is release
3.1's (6d11efd0), was read the same way for comparison.

Floorplan
---------

The floorplan script places the macros and pins by query, as for the standard part. Only the core
size and the queue pair's height in the band come from the compact part's settings:

::

   floorplan: core fixed at 279.612 x 152.820 um, against 281.718 x 176.040 um at the target utilization
   floorplan: core 279.612 x 152.820 um, aspect 1.830, utilization 54.5%
   floorplan: bank row at y 60.96, channels [19.994, 20.008, 19.994] um, gaps between pairs [20.102, 0.0] um
   floorplan: queue pair at y 7.2, x 18.198 and 71.496

===============================  ==========================  ==========================
Figure                           Standard part (3.1)         Compact part
===============================  ==========================  ==========================
Die                              283.932 x 179.010 um        283.932 x 157.140 um
Bank row, top of core to south   94.002 um                   94.020 um
Fill band, channels, pair gap    10.00, 20.0, 20.102 um      10.02, 20.0, 20.102 um
South band                       80.69 um                    58.80 um
Queue pair, rows below / above   16.94 / 16.94 um            5.04 / 6.96 um
kern pins (198), y span, pitch   7.36 to 77.68, 0.357 um     7.26 to 55.84, 0.247 um
out pins (45), y span, pitch     7.93 to 77.05, 1.571 um     7.69 to 55.40, 1.084 um
North and south pins             release 3.1's x             release 3.1's x
Cells and macros in the core     47.7%                       54.5%
===============================  ==========================  ==========================

The bank row stands on the M4 track grid, so its distance from the top of the core differs by
0.018 um between the parts.

Track use by region
-------------------

``scripts/congestion_map.py`` reads the global route's guides and sums, for each region and signal
layer, the wire along the layer's direction against the tracks that the region holds after the
layer adjustments of the route settings (25% on M2 to M5, 10% on M6 and M7), with M1 to M4 taken
out over the macros. The regions are found from the macros: the queue columns span the queue pair
with 1 um either side (x 17 to 106), and a channel's exit is 8 um either side of the bank row's
south edge.

======================  ============================  ============================
Region                  Standard, M2 / M4 / M6        Compact, M2 / M4 / M6
======================  ============================  ============================
south band              15% / 17% / 12%               22% / 25% / 17%
queue columns           11% / 19% / 16%               21% / 34% / 22%
under the queue         4% / 10% / 8%                 13% / 25% / 16%
over the queue          10% / 16% / 14%               22% / 29% / 25%
east of the queue       49% / 46% / 25%               57% / 54% / 34%
channel 0 exit          22% / 35% / 23%               25% / 41% / 28%
channel 1 exit          50% / 68% / 46%               64% / 80% / 52%
channel 2 exit          21% / 35% / 23%               23% / 36% / 22%
row select inputs       44% / 48% / 31%               50% / 53% / 35%
======================  ============================  ============================

The busiest region is the exit of channel 1 on M3 and M4 (84% and 80%), where the row select and
the filters under pair 1 meet the channel's read data. No region reaches the adjusted capacity.

Nets across the queue columns, counted where a horizontal guide crosses the line:

=======================  =====================  =====================
Line                     Standard               Compact
=======================  =====================  =====================
west edge, x 17.2        213 (M4 129, M6 158)   214 (M4 116, M6 191)
middle, x 61.5           506 (M4 224, M6 176)   523 (M4 235, M6 183)
east edge, x 105.7       262 (M4 126, M6 114)   234 (M4 113, M6 115)
=======================  =====================  =====================

About 330 nets were expected to cross the queue columns eastward. The router carries 115 to 191
of them on M6 over the macros at each line, and the rest on M2 and M4 in the 5 um below the
macros, the 7 um above them and the queue channel between them, which stay at 13% to 29% of their
tracks. The wires of the 20 scan and axil pins under the queue run in the rows below it.

The map below shows the use of the M2 and M4 tracks in 2.5 um bins, from green (empty) to red
(120% or more). Macros are red.

.. image:: 2026-12-23_compact_fp_map.png

Global route and placed timing
------------------------------

=========================================  ==========================  ==========================
Figure                                     Standard                    Compact
=========================================  ==========================  ==========================
Global route overflow                      none                        none
Tightest place (fill port, north edge)     111% at (66, 164) um        107% at (138, 143) um
Share of the die above 100%                0.2%                        0.2%
Placed setup WNS at SS, func               -16.6 ps                    -5.7 ps (6 ends)
Setup WNS at SS on the global routes       +5.6 ps                     -10.7 ps
=========================================  ==========================  ==========================

The global route here has ideal clocks and no repair. The compact part's worst paths on it run from
the vertical filter into the horizontal filter's product registers. In the routing stage of the
layout, after the tree and the global route's repair, the global route kept no overflow, the
tightest place read 106% and then 100% at the fill port, and setup at SS stood at +9.5 ps:

::

   [INFO GRT-9011] Tightest area (139.1, 142.5) (141.4, 144.8) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   flow: slow setup worst slack 9.5 ps

Units
-----

``scripts/unit_places.py`` gives the median place of each unit's named cells. The timing-driven
placement put the south band's units in the order of the data flow without guides: the kernel port
registers at the west pins (x 15), the queue's logic and the address unit at the queue channel
(x 65 to 67), the row select under pair 1 (x 116), the vertical and horizontal filters (x 134 and
140), the sequencer under channel 1 (x 152), the blender (x 171) and the output packer at the east
pins (x 276). The register file stands along the south edge (y 3.8) at the axil pins. The datapath
spans about 85 um of the band's width, against about 100 um in release 3.1, and the band east of
the blender carries only the output bus.

Not checked here
----------------

The region figures count guide length against tracks and leave out the supply rails and vias, so
they compare the parts rather than predict the detailed router. The congestion map has no
standard-part counterpart in the repository.
