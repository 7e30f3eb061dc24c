Functional ECO 1: frames of fewer than three tiles
==================================================

Release 1.1 changes one thing in the RTL. The sequencer's size check now also refuses frames of
fewer than three tiles. The change is made as an ECO on the routed 1.0 database. ``make eco1``
rebuilds 1.0 from the committed sources, applies the patches eco/eco1_*.patch to a copy of the
sources in build/eco1/src, synthesizes the copy with the 1.0 script and settings, finds the changed
cone between the two netlists, and edits a copy of the routed 1.0 database with it. The edited
layout is written to build/eco1 as DEF, GDS, netlist and scan chain listing.

The same stage delays scan_en behind its port buffer. The ECO's shift constraints time scan_en as
a tester input (0 to 1500 ps on both clocks) in place of holding it by case analysis, and the 1.0
layout then misses hold at u_cfg_reset.meta/SE by 0.2 ps at SS and 1.1 ps at FF in sign-off. An
HB3xp67 and a BUFx4 placed next to the port buffer delay the whole trunk.

Changed cone
------------

Synthesis names its gates afresh in every run, and the patched copy came out with 18,227 cells
against 18,471 for 1.0, so the two netlists are not compared by name. Both are cut at the
registers, clock gates, macros and ports, whose names synthesis keeps. Each net gets a structural
signature, built from the truth table of the gate that drives it and the signatures of its inputs,
with buffers and inverter pairs passed through. The equivalence checker then compares the two
netlists register by register and finds 18 of the 10,496 compare points different, with none left
undecided. These are the changed inputs. The other inputs whose signature differs are restructured
logic of the same function, and the 1.0 logic stays as it is. The cone of each changed input is
the new netlist's logic back to the nets whose signature the 1.0 netlist also has on a cell that
the routed layout still holds. The 1.0 gates that nothing reads once the changed inputs are
reconnected are dead. Last, the 1.0 netlist with the cone applied is written as Verilog to
build/eco1/cone_work/patched.v, and the equivalence checker proves it equal to the new netlist at
all 10,496 compare points. Each of the two comparisons takes about one second. The cone is written
to build/eco1/cone.txt.

=====================================================  ======
Register inputs, macro inputs and output ports         10,496
With another structure                                 1,254
With another function (the change)                     18
Restructured with the same function (proved, kept)     1,236
Gates to add                                           34
Boundary nets of the 1.0 netlist that the cone reads   56
1.0 gates left dead                                    28
=====================================================  ======

The 18 changed inputs are the D inputs of u_sequencer.sampled_size_ok, sampled_width[6:0],
sampled_height[8:0] and sampled_tile0_short. The cone reads 18 registers (the 16 pending size bits
of u_registers, u_registers.dirty and u_sequencer.first_after_reset) and the outputs of 38 gates
of the existing logic. The dead gates are the old size
check and the old selection in front of those 18 registers.

The stage resolves every source of the cone in the database, makes the 34 cells and their nets,
moves the 18 inputs to their new sources, and sweeps the cells that drive nothing any more. The new
cells are placed at the mean of the cells that they connect to and legalized with every other cell
locked. The fill and decap cells are taken out for the round and placed again, the wires of every
net whose pins changed are removed, and the round is routed incrementally. The stage then times
both modes on extracted wires. An end that fails and passed on the 1.0 layout is mended in a round
of its own, setup by resizing the added cells with every 1.0 cell held, and hold by one delay cell
at the end. The stage stops if such an end stays, if the router leaves a violation or an antenna
fault, or if a 1.0 cell has moved.

Bounds
------

The sign-off's frozen check counts the cells added, removed, resized and moved against the 1.0
layout, and the nets rerouted. A run of that check alone on a trial of the stage showed how it
counts: the fill and decap cells that the stage takes out and places again count in none of the
figures (123 fill cells were placed anew and 118 taken out, and cells_added read 36), and
nets_rerouted counts the nets added and removed as well as those whose wires changed. The bounds
are derived from the cone and the stage alone.

================  ====  ============  =========  ==========  =====
Figure            Cone  scan_en fix   Repair     Neighbours  Bound
================  ====  ============  =========  ==========  =====
cells_added       34    2             18         0           54
cells_removed     28    0             0          0           28
cells_moved       0     0             0          0           0
nets_rerouted     119   3             18         54          194
================  ====  ============  =========  ==========  =====

Cells added. The cone adds 34 gates and the scan_en fix 2 cells. The only repair that adds cells
is the hold repair, with at most one delay cell at each end that the change breaks. Those ends are
the 18 changed register inputs, because no other end gains logic on its path, and a boundary net
that gains loads only gets slower, which helps hold. Setup repair only resizes the added cells.

Cells removed. The 28 dead gates stand in the 1.0 layout under their synthesized names, with no
buffer of the layout between them, so the sweep removes exactly these. They are also the only
entries of the frozen check's ``except`` list.

Nets rerouted. The cone adds 34 nets (one output each, the 18 new D input nets among them) and
removes the 28 outputs of the dead gates, which held the old D input nets. Of the 1.0 nets, the 56
boundary nets gain loads, and 48 nets lose a dead gate's input, 47 of which are boundary nets, so
57 nets change their pins. That makes 119 for the cone. The scan_en fix adds 2 nets and changes the
trunk's driver, and each hold delay cell adds a net. The router may also move a wire of a
neighbouring net where it clears the spacing of a new wire or pin, and the bound allows one such
net for each cell added.

Cells moved. Every 1.0 cell is locked while the new cells are legalized, and the stage stops if one
has moved, so the bound is 0.

Results
-------

``make eco1`` ran end to end in the working build, and in a fresh clone of the repository with the
size check patch, where it built 1.0 first (final DEF 59131ce7..., equal to release 1.0) and gave
the same ECO layout (final DEF d6711c39...) in 3 minutes. The ECO stage itself took 8 s. The
router's first pass left six M2 spacing faults, the next one two, and the third none. No end of
either mode failed that had passed on the 1.0 layout, so no repair round ran, and no 1.0 cell
moved or changed size::

    flow: 34 cells made, 18 changed inputs and ports moved, 0 of them through the buffers in front of them
    flow: 28 dead cells removed, 0 of them added by the layout
    flow: scan_en_delay5360 (HB3xp67_ASAP7_75t_R) placed 0.4 um from the port buffer of scan_en
    flow: scan_en_delay5361 (BUFx4_ASAP7_75t_R) placed 0.3 um from the port buffer of scan_en
    flow: round change routes 94 nets whose pins changed
    flow: round change routed with no violation and no antenna violation

The sign-off run (``signoff run signoff/frc_sampler_eco1.toml -j 8``) gave these figures against
the bounds:

================  =====  =====
Figure            Run    Bound
================  =====  =====
cells_added       36     54
cells_removed     28     28
cells_moved       0      0
cells_resized     0      none
nets_rerouted     123    194
================  =====  =====

The stage's own comparison of the two DEFs (build/eco1/figures.txt) splits the 123 nets into 36
added, 28 removed and 59 rerouted. Of the rerouted ones, 58 changed their pins, which are the 57
that the cone predicts and the scan_en trunk, and one neighbour (_21014_) had a pin access wire
moved by 36 nm. Of the fill and decap cells, 123 were placed anew, 118 taken out and 25 kept their
name at another size.

Timing, worst slack in ps. "Before" is a sign-off run of the timing alone on the 1.0 layout with
the ECO's constraints, and "after" is the ECO's sign-off run.

=============  ========  ========  ========  ========
Mode, corner   Setup     Setup     Hold      Hold
               before    after     before    after
=============  ========  ========  ========  ========
func, SS       +19.0     +18.4     +29.2     +29.2
func, TT       +112.1    +111.7    +17.2     +17.2
func, FF       +160.1    +160.1    +5.8      +5.8
shift, SS      +1732.7   +1629.9   -0.2      +29.2
shift, FF      +1848.3   +1805.5   -1.1      +5.8
=============  ========  ========  ========  ========

Before the change, shift hold failed only at scan_en::

    fail hold/shift/SS: -0.000178 ns (at least 0), scan_en to u_cfg_reset.meta$_DFF_P_/SE; 2 of 14200 endpoints miss
    fail hold/shift/FF: -0.001138 ns (at least 0), scan_en to u_cfg_reset.meta$_DFF_P_/SE; 3 of 14200 endpoints miss

After it, the worst shift hold paths are the functional ones. By the flow's extraction the hold at
u_cfg_reset.meta/SE went from -4.4 to +95.7 ps at SS and from -2.3 to +37.6 ps at FF, and the
shift setup from scan_en lost about 100 ps of its 1.7 ns at SS.

A first whole sign-off run passed 24 checks, the frozen check with the 28 excepted gates,
equivalence of the RTL, the new netlist and the final layout, every slack and electrical check,
DRC, LVS, IR drop and power. It failed on bench, gatesim, coverage and mutants, because seven
runs of the bench then still used frames of one or two tiles, which the changed RTL refuses, on
goals for want of the latency figure, and on record, since runs/signoff.csv had no row for
frc_sampler_eco1.

The finished bench patch moves every run and generated case to frames of three tiles or more,
adds the realign run, and lets the bench find its cases beside its own source, so that the
patched copy replays its own cases. The second whole run, ``signoff run
signoff/frc_sampler_eco1.toml -j 8 --record``, on the same ECO layout (DEF d6711c39...) gave
SIGNOFF PASS, and wrote the figures of frc_sampler_eco1 into runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  bench        16 of 16 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 802 s
    PASS  drc          3 of 3 items passed, 810 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS frc_sampler_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +18.4 ps at SS, hold +29.2 / +17.2 / +5.8 ps at SS / TT / FF in both modes,
shift setup +1,629.9 ps at SS, 2.0 cycles per pixel, 23 cycles of latency, 18,227 synthesized
cells, 22,737 placed, IR drop 0.82%, 49.2 mW, coverage 99.3% of lines and 98.8% of branches,
30 of 30 and 20 of 20 mutants. The timed ends rose from 20,367 to 24,478, because every path
from scan_en is now timed, and the exceptions fell from 12 to 11 without the case analysis on
scan_en. Over the paths from scan_en in shift, the worst slacks were:

======  ===========  =================  ==========  ===============
Corner  Setup at SE  Setup at scan_out  Hold at SE  Hold at scan_out
======  ===========  =================  ==========  ===============
SS      +2,315.7     +1,629.9           +98.3       +210.1
TT      +2,694.3     +1,743.1           +60.6       +135.3
FF      +2,901.4     +1,805.5           +38.4       +93.2
======  ===========  =================  ==========  ===============

The figures are in ps, from the sign-off's timing/shift/CORNER/sta.tsv. The worst hold at an SE
pin is at u_cfg_reset.meta, on the first net of the tree, and the worst setup at a clock gate.

The project's own checks passed on the ECO layout (``make eco1-checks eco1-check-macro-power``):
four-state reset on the patched RTL and on build/eco1/final.v, scan shift through all 16 chains,
SLVT share 13.2% of 22,737 cells, clock trees (skew 27.7 and 6.8 ps) and SRAM advance (44.0 to 59.2
ps), the floorplan check with 24 of 24 items, and each macro's power. Their self-tests, and those of
the cone and figure scripts, caught every bad input.

The repair rounds did not run in this ECO. They were tried once on a scratch copy of the stage in
which hold under 10.5 ps counted as failing: 60 ends got one delay cell each, the round routed with
no violation, no 1.0 cell moved, and every end then met 10.5 ps.

Not checked: DRC ran on 105 of the die's 522 windows. The sign-off's mutant draw holds no
mutant of the new size check; the 1.1 bench failing on the 1.0 RTL (run record Realignment of
small frames on the released RTL) stands in for it. Paths through the SRAMs rest on
their typical timing view and are estimates.
