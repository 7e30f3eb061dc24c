Sign-off of the release 2.2 layout
==================================

The first whole sign-off of release 2.2, the frame-done change made in the metal layers of the
release 2.1 layout, with the figures written to ``runs/signoff.csv``::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_THREADS=4 LONG_THREADS=8

``make signoff`` rebuilt the main flow from the committed release 2.1 sources (synthesis ran again
because the tool settings had changed, and every later stage found its inputs' content unchanged),
checked that the final DEF still equals release 2.1's (c5892ec6...), applied ``eco/eco2.metal``
to a copy in ``build/eco2/layout`` (final DEF af9faee4..., the same as the patch's own run in
`eco2_patch <2026-12-22_eco2_patch.rst>`_), synthesized the patched copy of the sources for the
equivalence reference, and ran the sign-off of ``signoff/frc_sampler_eco2.toml``, the project's
equivalence job and the own checks of the changed layout.

Verdict
-------

::

   PASS  frozen       10 of 10 items passed, 58 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frc_sampler_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of the change: cells added, removed, moved and resized 0 each, and ``nets_rerouted: 51
(at most 112)``. The frozen check found no change to the base layers, the placement, the ports,
pins, pin order, outline or the supply layers V7 to M9. Bench, coverage (lines 99.3%, branches
98.9%) and mutants (100%) ran on the patched copy with the release 2.2 bench.

Timing
------

=====  ======  ==========================  ====================
Mode   Corner  Setup, ps (2.1)             Hold, ps (2.1)
=====  ======  ==========================  ====================
func   SS      +16.9 (+17.3)               +24.9 (+24.9)
func   TT      +113.4 (+112.6)             +17.6 (+17.6)
func   FF      +159.7 (+161.3)             +2.3 (+2.3)
shift  SS      +1,650.2 (+1,650.4)         +24.9 (+24.9)
shift  TT      +1,750.5 (+1,749.8)         +17.6 (+17.6)
shift  FF      +1,799.3 (+1,801.0)         +2.3 (+2.3)
=====  ======  ==========================  ====================

The worst setup path at SS is still the fill input fill_tdata[208]. It lost 0.4 ps, because the
three spare flops added sinks to three core_clk and cfg_clk leaf nets and the port budgets count
from the register nearest the mean clock arrival. Mean register insertion at SS is 306.2 ps for
core_clk and 308.9 ps for cfg_clk, port skew 15.3 ps and clock skew 27.8 ps. The worst hold is the
same end as in 2.1 (bank A0's wd_in[40] at FF).

Other figures against 2.1: 4,075 registers (4,072), 22,736 placed cells and 3,513.8 um2 of cell
area as before (no cell added), wire length 260,757 um (260,256), IR drop 1.12%, 0 router
violations, 0 judged DRC markers. The synthesized cell count of the sign-off's files is that of
the patched copy, 18,246.

Equivalence
-----------

``make eco2-equiv``, the project's own job, proved the changed netlist equal to the patched RTL in
two steps, the RTL against its synthesized netlist and that netlist against the changed layout's.
The second step matches registers by the proof instead of by name, because the spare flops keep
their spare names, and its pass line says so::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The sign-off's own equiv and rtl checks passed as well (6 and 7 items).

Own checks
----------

Every check of ``make eco2-checks`` passed on the changed layout with the list of used spares
(``eco/eco2_spares.txt``): four-state reset on the patched RTL and on the changed netlist, scan
shift through all 16 chains with the three used spare flops in chains 14, 11 and 15 (``SCAN
PASS``), SLVT 9.6%, clock trees, floorplan and scan (``used spares: 17 spare and tie cells in
use, as listed``, ``every scan flop chained: 0 scan flops in no chain, 0 used spare flops in no
chain``), spares (worst distance 37.6 um from a logic cell to an unused island cell), gated share
(3,844 of 4,075 flops, 94.3%), macro power, and the power run below.

One self-test failed in this run: the spare check's bad list that gives the first listed spare
another master passed, because the first listed spare (``spare_axil_0``) is an inverter and the
self-test put an inverter in its place. The self-test now picks a buffer for an inverter, and
``make eco2-check-selftest`` then passed with every bad input failing.

Power
-----

The power run of the changed layout, by the method of 2.1 (typical libraries, extracted wires,
the workload's steady state of 3,072 core cycles and 256 idle cycles), against the target of
31.042 mW within 0.1 mW::

   workload total: 31.0275 mW, target 31.042 +- 0.100 mW
   POWER RUN PASS (gating judged)

=================  ===========  ===========
Class              2.1, mW      2.2, mW
=================  ===========  ===========
Macros             14.374       14.373
Tree buffers       1.880        1.882
Registers          5.731        5.732
Hold buffers       0.133        0.132
Logic              8.711        8.695
Total, workload    31.042       31.027
Total, idle        2.904        2.909
=================  ===========  ===========

The used spares count as registers and logic. The pulse counts of every macro are those of 2.1,
none ungated and none missing.

Hand-off
--------

``make handoff-check HANDOFF_LAYOUT=build/eco2/layout`` wrote the views of release 2.2 into
``build/handoff_eco2`` from this layout and read them back against this sign-off::

   handoff layout: pass  LEF signal pins against the reference: 641 pins with 641 shapes on M4, M5,
   each the same as in the reference (name, direction, use, layer and shape)
   SELFTEST PASS: every bad input fails
   make: hand-off check passed

Every end of the block on the hand-off SPEF equals this sign-off's slack (worst difference
0.00 ps in both modes at both corners). The read-back on the sign-off's timer is described in
`handoff6 <2026-12-22_handoff6.rst>`_, and the integration figures were written from these
views.

Not run
-------

No gate-level simulation beyond the sign-off's gatesim runs was made of the new logic. The
hand-off LEF of 2.2 is byte for byte the LEF of the 2.1 views in ``build/handoff``.
