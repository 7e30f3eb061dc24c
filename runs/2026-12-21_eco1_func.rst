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
with buffers and inverter pairs passed through. Where the signature at a register input, macro
input or output port differs, random simulation of 2,048 patterns finds the inputs whose function
changed, and an equivalence check proves the others equal to the 1.0 logic, which then stays as it
is. The cone of each changed input is the new netlist's logic back to the nets whose signature
the 1.0 netlist also has on a cell that the routed layout still holds. The 1.0 gates that nothing
reads once the changed inputs are reconnected are dead. Last, the 1.0 netlist with the cone
applied is proved equal to the new netlist at every register input, macro input and output port.
The cone is written to build/eco1/cone.txt.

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
