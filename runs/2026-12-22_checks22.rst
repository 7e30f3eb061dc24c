Own checks with used spares
===========================

Release 2.2 is a metal-only change that puts spares of the 2.1 islands to use. Until now the
project's own checks took every spare as unused, so the trial change of run ``metal1`` failed the
spare check on each of its 10 reconnected pins and the floorplan check on its spare flop. The checks
now read a list of the spares that a change used, one line for each cell with its instance, master,
island and use, and ``make eco2-checks`` runs them on the changed layout with the list
``eco/eco2_spares.txt``. That list comes with the change itself. Until then the checks were tried on
a copy of the trial layout on release 2.1 (final DEF of the release, patch of ``metal1``), with the
list ``tests/spares/trial_2.1_used.txt`` of its four spares::

   make eco2-checks ECO2_LAYOUT=build/trial_layout ECO2_SPARES=tests/spares/trial_2.1_used.txt NUM_THREADS=4

What the checks do with the list
--------------------------------

A spare counts as used when an input has left the ties of its island or an output drives a net, and a
tie counts as used when its output reaches a cell outside its island. Every check below fails when a
listed spare is missing, has another master or is not in use, and when a spare is in use and not
listed. With no list, as in the main line's ``make checks``, every spare must be unused, as before.

====================  ===================================================================================
Check                 A listed spare in use
====================  ===================================================================================
Spares                Its pins are free, and it keeps its master, place and island. It counts as logic,
                      and the reach is measured to the unused cells of the islands.
Floorplan and scan    A listed spare flop may be clocked and stand outside the chains. The scan items read
                      the changed DEF (``--scan-def``), and the floorplan items read the start layout's
                      placed design, as for the main line, since the change moves no cell.
Scan shift            The list is held to the netlist before the shift, and listed flops outside the
                      chains are named.
Clock tree            The registers of both trees together must rise from the start layout's report by
                      exactly the listed flops. Skew and insertion are judged over every register, the
                      used spares included.
SLVT share            Used spares count with the design's cells.
Gated share           A used spare flop is traced to its clock port and counted.
Power run             A used spare falls in the class of what it does (a used clock gate on a clock is one
                      of the other clock gates, not a fault). The list is held to the netlist first.
====================  ===================================================================================

The four-state checks and the scan shift run from the patched copy (``make eco-change-source
ECO=eco2``), and so does the power run, whose benches a bench patch of the change would alter. The
four-state RTL check therefore ran on the release 2.2 RTL.

The power target of release 2.2 is the workload total within 0.1 mW of release 2.1's 31.042 mW
(``tests/power/bounds_2.2.json``). The power run now judges such a band, and the classes are shown
but not bounded.

Results on the trial
--------------------

==============================  ===============  ===================================================
Check                           Without list     With the list
==============================  ===============  ===================================================
Four-state RTL (2.2) and        not run          FOURSTATE PASS, FOURSTATE PASS
netlist
Scan shift                      FAIL, 4 spares   SCAN PASS, ``spare_fill_8`` outside the chains
                                not listed,
                                chains passed
SLVT                            FAIL             SLVT PASS, 9.6% of 22,488 cells (22,484 on 2.1)
Clock tree                      FAIL, 4 spares   CLOCK TREE FAIL, core_clk skew 50.6 ps
                                not listed
Floorplan and scan              26 passed,       28 passed, 0 failed
                                2 failed
Spares                          FAIL, 10 pins    SPARES PASS, worst distance 37.6 um
                                and 4 spares
Gated share                     FAIL             3,766 of 3,939 core_clk flops gated (95.6%)
Power run                       not run          POWER RUN PASS, 31.0457 mW
Macro power                     not run          MACRO POWER FAIL, no sign-off power report
Self-tests                      not run          every one passed
==============================  ===============  ===================================================

The clock tree check fails on a real skew. The spare flop, clocked behind the spare clock gate, is
the last register of core_clk at 368.0 ps, against 342.1 ps on the 2.1 layout, and the tree's skew
rose from 24.7 ps to 50.6 ps against the check's 47 ps::

   clock tree: core_clk   3939 register clock pins, insertion 317.4 to 368.0 ps, mean 331.7 ps, skew 50.6 ps (at most 47)  FAIL
   clock tree: register clock pins rose by 1, the used spare flops are 1  pass

The register count rose by the one listed flop, as it must. A release 2.2 change that clocks a spare
flop through a spare clock gate will meet the same bound.

The macro power check reads the power report of the change's sign-off, which was not run on the
trial, so it failed as a check that cannot run. The floorplan check of run ``metal1`` failed the macro
clock gate item on the final DEF, and now it passes because that item reads the placed design of the
start layout, as it does for the main line.

Power
-----

The power run took the trial's netlist and database with the benches of the patched copy, at the
typical corner on extracted wires, over the same window as run ``power3`` (edges 1542 to 4614) and
256 idle cycles. Every macro took exactly its counted pulses. ::

   workload total: 31.0457 mW, target 31.042 +- 0.100 mW
   POWER RUN PASS (gating judged)

==============  =================  ==================  ==================
Class           2.1 (``power3``)   Trial               Cells, 2.1 / trial
==============  =================  ==================  ==================
Other gates     0.0568 mW          0.0583 mW           39 / 40
Tree            1.8798 mW          1.8810 mW           221 / 221
Registers       5.7312 mW          5.7324 mW           4,072 / 4,073
Logic           8.7113 mW          8.7114 mW           16,821 / 16,823
Spares          0.0000 mW          0.0000 mW           252 / 248
Workload total  31.0418 mW         31.0457 mW
Idle total      2.904 mW           2.908 mW
==============  =================  ==================  ==================

The four used spares moved to their classes, and the workload total rose by 3.9 uW, most of it in the
clock gate and the flop that it clocks.

Self-tests
----------

Each check refused its new bad inputs once on the trial, next to its earlier ones:

=================  ==================================================================================
Check              Refused
=================  ==================================================================================
Spares             a list that also names the unused ``spare_axil_0``; a list without ``spare_fill_1``,
                   whose pins then fail too; a list with ``spare_fill_1`` as ``INVx1``
Floorplan, scan    ``spare_axil_8`` clocked and not listed; a list that also names ``spare_channel0_8``;
                   a list without ``spare_fill_1``
Scan shift         a list that also names ``spare_axil_8``; a list without ``spare_fill_1``
Clock tree         a list that also names ``spare_axil_8``; one listed flop and no register more
SLVT               a list that also names ``spare_axil_0``; a list without ``spare_fill_1``
Gated share        a clocked spare flop that is not listed; a listed spare flop that is still tied
Power run          a workload total 0.15 mW above and below the band's centre; a spare clock gate on a
                   clock, unlisted (a listed one passed as one of the other clock gates)
=================  ==================================================================================

On the main line's release layout, with no list, the spare, floorplan, SLVT, clock tree, gated share
and scan shift checks passed, and the self-tests of the spares, the floorplan, SLVT, the clock tree,
the gated share and the power checks passed with the cases that need no list.

Not run
-------

The release 2.2 layout (``build/eco2/layout``) and its list were not there yet, so nothing ran on
them. The main line's ``make checks`` was not run as a target, because its prerequisites would
have checked the stamps of the release layout. Its scripts were run by hand with the same arguments
on the release layout, except the four-state checks, the power run and the self-tests of four-state,
scan shift and the power run, which did not change for the main line.
