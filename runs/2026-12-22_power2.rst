Power run of release 2.0 by cell class
======================================

The power run now splits the report of each window into classes of cells, beside the report's own
groups. It reports every cell one by one on the window's dumps and extracted wires, notes for each
cell whether an output carries a clock, whether it is sequential or a clock gate, and its place at
the macros, and puts it in the first class whose rule it meets. The clock gates that drive a macro
clock, the buffers that feed them from the tree, and the design's other clock gates stand apart
from the tree buffers. Spares are found by their name prefix (``spare_``, set by
``POWER_SPARE_PREFIX``) ahead of every other class, and hold buffers by the prefix that the
repairs give them (``hold``). The run fails when the classes differ from the report's total, clock
group or macro group by more than 0.001%, and when a spare drives a clock, because a spare's bound
holds its leakage only.

With ``POWER_BOUNDS`` the run also judges each class against its bound and the workload total
against its limit. The bounds of release 2.1 are in ``tests/power/bounds_2.1.json``, from the record
Power bounds of release 2.1.

Run on release 2.0
------------------

::

    make power-run POWER_LAYOUT=/var/cache/frc_build/layout_20 POWER_OUT=build/run20c \
        POWER_REFERENCE=/var/cache/frc_build/power_11/power_run.json
    workload total: 41.595 mW in .../power_11/power_run.json, 32.221 mW here, saving 9.375 mW (at least 8.0 mW)
    idle total: 25.947 mW in .../power_11/power_run.json, 3.355 mW here, saving 22.592 mW (at least 20.0 mW)
    POWER RUN PASS (gating judged)

The totals and groups equal those of the record Power run of releases 1.1 and 2.0, and every macro
took exactly its counted pulses again. The classes add up to the report's total and clock group in
both windows.

=================  ========  ==========  ============  ==========  ============
Class              Cells     Workload    Mean a cell   Idle        Mean a cell
=================  ========  ==========  ============  ==========  ============
macros             8         14.374 mW   1,796.8 uW    1.031 mW    128.9 uW
sram_gates         8         0.073 mW    9.15 uW       0.003 mW    0.38 uW
sram_taps          8         0.097 mW    12.12 uW      0.097 mW    12.12 uW
other_gates        39        0.059 mW    1.51 uW       0.021 mW    0.54 uW
tree               320       2.681 mW    8.38 uW       1.288 mW    4.02 uW
registers          4,072     5.752 mW    1.413 uW      0.862 mW    0.212 uW
sram_holds         473       0.186 mW    0.393 uW      0.001 mW    0.002 uW
holds              1,941     0.223 mW    0.115 uW      0.002 mW    0.001 uW
logic              16,838    8.775 mW    0.521 uW      0.050 mW    0.003 uW
spares             0         0           n/a           0           n/a
fill               101,533   0           0             0           0
Total, fill aside  23,707    32.221 mW                 3.355 mW
=================  ========  ==========  ============  ==========  ============

The eight SRAM clock gates draw 0.073 mW in the workload, 0.060 mW of it in switching their
outputs into the macro clock pins, and 0.003 mW idle. Their tap buffers see every core_clk edge
and draw 0.097 mW in both windows. The gates and taps together are 0.170 mW of the clock group's
2.910 mW, against a saving of 10.1 mW in the macros.

Report against the counted edges
--------------------------------

Each macro's reported internal power must equal that of its counted clock, ce_in and we_in edges.
The power plan allowed 0.2%, which is 3.4 uW on a bank and would pass three missed pulses. The
report was seen to agree with the count within 0.4 nW on both layouts, while one clock pulse is
0.93 uW and one ce_in edge 4.5 nW over the workload window. The tolerance is therefore 1 ppm with
a floor of 1 nW (1.7 nW on a bank), and the 2.0 run passes it.

Self-tests
----------

``make power-check-selftest`` needs no layout. It reads ``tests/power/fixture_2.0.json``, the counts,
macro rows, groups and classes of this run (made by ``tests/power/make_fixture.py``), and runs the
band, report, split and bound checks on doctored copies. The spare check runs on a split of three
made-up cells. Each copy must fail its own check and
no other, and the clean copy must pass. ``make power-run-selftest`` runs it ahead of the netlist
self-test.

======================================  =============================================================
Copy                                    Failing line
======================================  =============================================================
one macro above its band                macro power 1.9856 mW outside 1.8346 to 1.9846 mW
one idle macro below its band           macro power 0.1279 mW outside 0.1289 to 0.2789 mW
one pulse fewer counted                 1832 pulses, 1833 expected, and reported internal power
                                        1.719520 mW, 1.718589 mW from the dump's edges
one ce_in toggle more reported          reported internal power 1.719525 mW, 1.719520 mW from the
                                        dump's edges, +4.5 nW apart
a tree cell left out of the classes     the classes give 2.900223 mW for the clock group, the report
                                        2.910223 mW (and the same for the total)
0.2 mW more logic, every class within   workload total 32.2640 mW, not below 32.2206 mW
tree above its bound                    workload tree 3.0040 mW above its bound of 3.0030 mW
a spare clock gate on a clock            spare spare_island_0 drives a clock
======================================  =============================================================

The 2.0 figures with the hold buffers moved to their 2.1 bounds pass every bound. The first draft
of the self-test failed its own case for the tree bound, because the doctored copy raised the tree
without its clock group, and the split check caught that too. The netlist self-test still fails
exactly the macro whose gate enable is tied high (1,239 ungated pulses and 3,072 against 1,833 in
the workload, 256 idle) and passes the other seven.

The 1.1 layout was split the same way only from a per-cell report of the earlier script, and no
2.1 layout was measured.
