Metal-only change on release 2.1
================================

The first run of the metal-only change stage (``make metal-change``), on a scratch copy of the
release 2.1 layout with spare islands (final DEF 332a4299...). The change is a throw-away trial
that uses spares alone, and it never ships. It gives the spare flop of island ``fill`` a load
enable: the spare clock gate takes the core_clk leaf next to the island, its enable comes from an
existing register through the spare buffer, and the flop samples the NAND of two existing
register outputs through the spare NAND2. The flop's QN stays open. The copy and every result lie
in the scratch build folder (``build/base21``, ``build/metal1``), outside the release layout::

   make metal-change METAL_BASE=build/base21 METAL_PATCH=build/trial/metal1.patch METAL_OUT=build/metal1 NUM_THREADS=4
   make metal-change-config METAL_BASE=build/base21 METAL_PATCH=build/trial/metal1.patch METAL_OUT=build/metal1
   signoff run build/metal1/signoff.toml --only frozen --out /var/cache/frc_build/h_metal/so_frozen

The patch
---------

The island ``fill`` stands 2.2 um from ``clkbuf_leaf_39_core_clk``, whose leaf net clocks four
core_clk registers and no clock gate. All three source registers are on that leaf.

.. code-block:: text

   net spare_fill_trial_gclk clock
   net spare_fill_trial_enable
   net spare_fill_trial_data

   disconnect spare_fill_7/CLK
   connect spare_fill_7/CLK clknet_leaf_39_core_clk
   disconnect spare_fill_1/A
   connect spare_fill_1/A _03990_
   connect spare_fill_1/Y spare_fill_trial_enable
   disconnect spare_fill_7/ENA
   connect spare_fill_7/ENA spare_fill_trial_enable

   connect spare_fill_7/GCLK spare_fill_trial_gclk
   disconnect spare_fill_8/CLK
   connect spare_fill_8/CLK spare_fill_trial_gclk

   disconnect spare_fill_2/A
   connect spare_fill_2/A _03162_
   disconnect spare_fill_2/B
   connect spare_fill_2/B _03163_
   connect spare_fill_2/Y spare_fill_trial_data
   disconnect spare_fill_8/D
   connect spare_fill_8/D spare_fill_trial_data

============  ==========  ============================================================
Cell          Kind        Pins reconnected
============  ==========  ============================================================
spare_fill_7  ICGx1       CLK to the leaf net, ENA to the buffer, GCLK to a new net
spare_fill_1  BUFx2       A from ``_03990_`` (QN of bank pair 1's write_b), Y to ENA
spare_fill_2  NAND2x1     A and B from ``_03162_`` and ``_03163_`` (QN of the tile
                          loader's base bits 5 and 6), Y to D
spare_fill_8  SDFHx1      CLK from the gate, D from the NAND2. SE and SI stay tied
============  ==========  ============================================================

The patch check found 20 edits, which reconnect 10 pins of 4 cells and change 10 nets, 3 of them
new. It also refused the same patch with one ``move spare_fill_2 ...`` line added, before the
layout tool started::

   metal patch: FAILED: line 31: 'move' would move a cell, and a metal-only change only reconnects pins of the cells that are there

Results
-------

The stage took 40 s in all, with 4 threads, and the router left no violation::

   flow: 20 edits, 3 nets made, 17 pin changes
   flow: 10 nets change their pins and are routed again
   flow: routed with no violation and no antenna violation
   flow: 0 cells added, 0 removed, 0 moved or resized

=============  ======  ======  ======  ======  ======  ======  =======
Step           patch   before  apply   final   after   gds     figures
=============  ======  ======  ======  ======  ======  ======  =======
Seconds        1.7     6.4     3.2     3.2     3.8     17.4    3.7
=============  ======  ======  ======  ======  ======  ======  =======

The stage's own comparison of the two DEFs (``figures.txt``) counts every cell, fill included:

==========  =====  =======  =======  =====
Cells       Added  Removed  Resized  Moved
==========  =====  =======  =======  =====
logic       0      0        0        0
fill        0      0        0        0
==========  =====  =======  =======  =====

Ten nets were routed, the 3 new ones and the 7 whose pins changed: ``_03162_``, ``_03163_``,
``_03990_``, ``clknet_leaf_39_core_clk`` and the three tie nets of the island. No other net's wire
changed, so the router moved no neighbour and no clock trunk. The new nets run on M2 and M3
inside the island. The trial DEF is bbfb8c63..., and a second run of the committed stage into
another folder gave the same DEF in 35 s.

Timing by the flow's extraction did not move at any corner of either mode (worst setup +15.7 ps
at SS, hold +10.1 ps at FF, shift setup +1,527.7 ps), and no end failed after the change that
passed before it. The new paths have room:

=============================  ==========  ==========
End                            SS          FF
=============================  ==========  ==========
spare_fill_8/D, setup          +735.7 ps   +829.4 ps
spare_fill_8/D, hold           +81.2 ps    +34.7 ps
spare_fill_7/ENA, setup        +693.2 ps   +812.7 ps
spare_fill_7/ENA, hold         +151.2 ps   +66.1 ps
=============================  ==========  ==========

The spare flop now counts as a core_clk register (3,939 instead of 3,938). Behind its clock gate
it is clocked last, at 368.1 ps, so the clock tree report's core_clk maximum rose from 341.7 ps
with the mean unchanged at 333.1 ps.

Sign-off
--------

The rendered configuration (``build/metal1/signoff.toml``) passed ``signoff validate``. Its frozen
check on the trial layout::

   PASS  frozen       10 of 10 items passed, 49 s
           pass base_layers: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

To see the configuration fail, a bad trial was made from the trial DEF with one cell moved by one
site, ``spare_fill_2`` from x = 138510 to 138564 (sed on the component line, into
``build/metal1_moved``). The same configuration, pointed at it with ``-D
metal_out=build/metal1_moved``, failed::

   FAIL  frozen       8 of 10 items passed, 53 s
           fail base_layers: 2 changes: spare_fill_2 (NAND2x1_ASAP7_75t_R gone from 138.51 170.37 MX), spare_fill_2 (NAND2x1_ASAP7_75t_R new at 138.564 170.37 MX)
           fail placement: 1 changes: spare_fill_2 (was 138.51 170.37 MX, is 138.564 170.37 MX)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=10
   SIGNOFF FAIL frc_sampler_metal1 (not signed off): 0 passed; failed: frozen

A run of ``--only frozen,goals`` passed the change's five goals (no cell added, removed, moved or
resized, and ``nets_rerouted: 10 (at most 20)``). The specification's three other goals had no
figure in so short a run and stood as errors.

A run of ``--only slack,electrical,routing,antenna -j 4`` on the trial passed slack (36 items),
electrical (13) and routing (no open in 26,687 signal nets, no short, no rule violation), with
antenna not applicable on this kit. Against an earlier run of slack, electrical and clocks on the
2.1 layout (run so21_3), only the two port paths moved:

=====================================  ===========  ===========
Sign-off worst slack                   2.1 layout   Trial
=====================================  ===========  ===========
setup, func, SS (fill_tdata[208])      +19.5 ps     +18.4 ps
hold, func, SS                         +24.9 ps     +24.9 ps
hold, func, FF                         +8.0 ps      +8.0 ps
output setup, shift, SS (scan_out)     +1,570.6 ps  +1,569.6 ps
=====================================  ===========  ===========

Both are port budgets, which count from the register nearest the mean clock arrival, and the added
sink most likely changed that register. This was not traced further.

Choices
-------

The layout tool's notes advise a scratch session from the DEF, with the held nets made special,
to keep the other wires. The stage instead works on the routed database, as the functional ECO
does, because the router moved no other net here and the frozen check holds the supply layers
above M7. The figures count neighbours apart, so a larger change shows whether that still holds.

The bound of 20 rerouted nets counts each net that the patch changes or makes, and one neighbour
for each reconnected pin.

Not run
-------

The rest of the sign-off was not run on the trial: equiv, rtl, gatesim, structure, crossings,
clocks, placement, grid, power, ir, DRC and LVS on the GDS, which was written but not checked. Of
the project's own checks, three were run on the trial DEF and netlist to see how they take a
spare in use. The spare check fails each of the 10 reconnected pins, the 7 inputs that left their
ties and the 3 outputs that now drive a net, the floorplan check fails ``spare_fill_8`` as a scan flop in no chain, and the gated
share counts it (3,766 of 3,939 core_clk flops gated). The floorplan check's macro clock gate item
fails on the 2.1 layout's final DEF as well, so it does not come from the change. The power run,
scan shift and four-state checks were not run.

On the release layout
---------------------

The same patch was applied once more to a copy of the release 2.1 layout (tree2d, final DEF
c5892ec6), whose island fill stands 3.4 um from the same core_clk leaf net::

    make metal-change METAL_BASE=<copy of the release layout> METAL_PATCH=metal1.patch METAL_OUT=build/metal21
    signoff run build/metal21/signoff.toml --only frozen --out build/so_metal21
    PASS  frozen       10 of 10 items passed, 58 s

No cell was added, removed, resized or moved, logic and fill alike. Three nets were added and 7
rerouted, none of them a neighbour, and the flow's worst slacks stayed as they were in every mode
and corner (func setup at SS +14.6 ps, hold at FF +10.1 ps). The stage took 43 s with two threads.
Nothing of this trial is in the release layout.
