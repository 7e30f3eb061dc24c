Clock tree check by branch on the release 3.0 layout
====================================================

The own clock tree check failed release 3.0 on a core_clk skew of 73.2 ps against release 2.1's
47 ps. It took all 4,446 core_clk registers into one figure, the port registers included, which
their branches clock up to about 40 ps ahead of the register mean on purpose. The final stage now
writes ``reports/final_clock_tree.txt``, and the check judges the registers outside the port
branches and each branch apart, at SS, TT and FF. The final stage of commit 79b4a31 ran on a copy
of release 3.0's final database in a build folder of its own, with the environment that the
Makefile gives the layout tool, and ``make check-clock-tree`` judged its report.

Report and check
----------------

Every figure is the late clock arrival at a register clock pin, SRAMs left out, as
``clock_arrivals`` takes it. The report has two kinds of line:

::

   clock core_clk slow outside registers 3709 min_ps 260.8 mean_ps 316.7 max_ps 334.0
   branch fill_gates_0 slow registers 60 min_ps -35.1 mean_ps -33.8 max_ps -32.9 advance_ps 10.0 kind least

A clock line gives all registers of a clock (``all``) or those outside the port branches
(``outside``). A branch line gives the registers of one gate group (``PORT_gates_N``) or of a
port's own registers (``PORT_registers``) against the core_clk mean of all registers, with the
advance of ``port_branches`` at that corner (``none`` where the settings give none) and ``least``
for the gate groups of ``port_early_gates``. The branches are found from ``settings/cts.tcl`` at
run time, as the tree stage builds them.

=====================================  ===========================================================
Judgment, at every corner              Bound
=====================================  ===========================================================
Skew outside the branches              at most 47 ps, each clock (release 2.1)
Mean insertion outside the branches    at most 330 ps, each clock (release 2.1)
cfg_clk mean against core_clk's        within 30 ps
Every port register                    within 41.7 ps of the mean (5% of 833 ps)
Latest register of a branch            within 15 ps of its advance, or for ``least`` at least the
                                       advance less 15 ps ahead
SRAM clock pins                        50 +- 20 ps ahead, from ``flow/settings/checks.tcl``
=====================================  ===========================================================

A line that does not parse, a corner, clock or branch without its lines, counts that do not add up,
and a branch written against another advance than the settings give all fail.

Release 3.0 by corner
---------------------

=======================================  ======================  ======================  ======================
Figure                                   SS                      TT                      FF
=======================================  ======================  ======================  ======================
core_clk mean, all 4,446 registers       312.2 ps                221.8 ps                171.0 ps
core_clk outside, 3,709 registers        260.8 to 334.0 ps       191.0 to 239.0 ps       151.0 to 186.7 ps
Skew outside                             73.2 ps (fail)          48.0 ps (fail)          35.7 ps
Mean insertion outside                   316.7 ps                225.0 ps                173.4 ps
cfg_clk, 135 registers                   309.2 to 315.5 ps       215.4 to 219.7 ps       161.3 to 165.2 ps
cfg_clk mean against core_clk's          -0.3 ps                 -4.3 ps                 -7.4 ps
Earliest port register                   -42.1 ps (fail)         -29.4 ps                -25.0 ps
Fill gate groups, latest register        -40.6 to -3.8 ps        -26.4 to -0.9 ps        -21.6 to 0.0 ps
fill_registers, latest                   -35.0 ps (fail)         -20.8 ps                -13.9 ps
kern_registers, latest                   -34.3 ps (fail)         -23.1 ps (fail)         -16.5 ps
out_registers, latest                    -35.0 ps (fail)         -24.7 ps (fail)         -19.4 ps
kern_gates_0 / out_gates_0, latest       -11.4 / -16.1 ps        -6.5 / -16.1 ps         -4.2 / -15.1 ps
=======================================  ======================  ======================  ======================

The advances are 10 ps at SS and 15 ps at FF for the fill gate groups (least), 15, 8 and 8 ps for
the fill, kern and out registers, and 8 ps for the kern and out gate branches. The settings give
the fill gate groups no advance at TT, so their latest register is held to the 41.7 ps bound alone
there. The check ends::

   CLOCK TREE FAIL (advance, port bound, skew, sram band)

====================================  ==============================  =====================================
Check                                 Before                          After
====================================  ==============================  =====================================
Skew                                  73.2 ps, all registers, SS      73.2 / 48.0 / 35.7 ps outside, SS / TT / FF
Port registers within 41.7 ps         not checked                     fill_gates_7 at -42.1 ps at SS
Branches within 15 ps of advance      not checked                     the three register branches at SS,
                                                                      kern and out at TT
SRAM advances                         4 of 8 outside 50 +- 20 ps      the same
====================================  ==============================  =====================================

Causes
------

The port branches were not what spread the tree. The registers outside them span the same 260.8 to
334.0 ps at SS as all registers did. Of the 200 earliest, 125 have no clock gate and sit four
buffers from the clock pin (the bank pairs' write flags and registers of the tile loader and the
sequencer among them), and the others have four cells with a clock gate among them. The 200 around
the median and the 200 latest all have five cells, a clock gate among them. The tree is built under a 70 ps
skew limit (``clock_max_skew``), and on the tree stage's own estimates the registers outside the
branches already spanned 87.9 ps.

The register branches were aimed on the tree stage's estimates and landed further ahead on
extracted wires. With the final stage's report run on each stage's database, at SS:

==================  ====================  ====================  ====================
Branch              Tree stage            Routing stage         Final
==================  ====================  ====================  ====================
fill_registers      -25.4 ps              -35.4 ps              -35.0 ps
kern_registers      -7.2 ps               -33.6 ps              -34.3 ps
out_registers       -16.8 ps              -34.3 ps              -35.0 ps
fill_gates_7 (min)  -30.4 ps              -42.6 ps              -42.1 ps
==================  ====================  ====================  ====================

The tree stage's column is its database timed on placement estimates, the routing stage's its
database on the flow's extraction. The shift came between the tree stage's estimates and the
routed, extracted layout, and the ECO stage moved the branches by less than 1 ps. fill_gates_7 misses the bound by 0.4 ps in late arrivals. The port
branch report, which takes the midpoint of early and late arrival, gives -38.4 ps for the earliest
fill gate register, so the check is stricter than a midpoint measure there.

Self-test
---------

``make check-selftest`` passed. The good reference, made from this report with the figures that
miss a bound put within it, passes, and each of the 15 bad inputs fails for its own reason: this
report (skew), cfg_clk 40 ps late (match), cfg_clk missing, a missing report, a port register 45 ps
ahead (port bound), kern_registers 30 ps from its advance and fill_gates_4 after the mean at FF
(advance), skew of 55 ps and mean insertion of 335 ps outside the branches, the fast corner
missing, a branch missing, a branch written against another advance (stale), a line of the
earlier format, and the two SRAM inputs.

Unchecked
---------

The ECO and metal-only flows, whose final step now writes the same report, were not run. No stage
before the final one was rerun, and CI does not run the check.
