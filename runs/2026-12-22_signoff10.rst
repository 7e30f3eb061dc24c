Release 2.1 layout: sign-off with the record renewed
====================================================

The layout of commit 27abe9d (tree2d in ``tree2``), the release 2.0 RTL with the new clock tree,
the channel joining, the clock tree stage's hold margin, the cfg_clk trim, the router's reserve on
M6 and M7 and the 21 spare islands. ``make layout`` built it with 4 and 8 threads, and two builds of
the same commit gave the same DEF, sha256 c5892ec6…. ``make signoff SIGNOFF_FLAGS=--record`` then
ran the whole sign-off and every own check on it and renewed ``runs/signoff.csv``. Its last check
(DRC) ended after 1,445 s, slowed by four DRC draws of ``drc21`` beside it.

::

    SIGNOFF PASS frc_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make: sign-off passed for frc_sampler

The record check is not applicable in a run that renews the record. Every own check passed: the
four-state reset on the RTL and the netlist, the scan shift through 16 chains with the macro clock
check, SLVT (9.6% of 22,484 cells, spares left out), the clock trees, the floorplan, the spares
(worst distance 37.6 um), the gated share, the power run in judge mode, the macro power and every
self-test.

Timing
------

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +17.3 ps    +112.6 ps   +161.3 ps   +24.9 ps    +17.6 ps    +2.3 ps
shift     +1,650.4    +1,749.8    +1,801.0    +24.9 ps    +17.6 ps    +2.3 ps
========  ==========  ==========  ==========  ==========  ==========  ==========

TNS is 0 everywhere. The worst setup path at SS runs from fill_tdata[208] into the fill port through
the port buffer and two HB3 cells, and the worst hold at FF ends at bank A0's write data input
wd_in[40]. The flow's own figures on the way:

========================  =====================  ==========  ==========  ==========
Stage                     Timing                 Setup SS    Hold SS     Hold FF
========================  =====================  ==========  ==========  ==========
placement                 flow, estimate         -7.8 ps     n/a         n/a
clock tree, as built      flow, estimate         -54.0 ps    -48.2 ps    -40.9 ps
clock tree, repaired      flow, estimate         +23.2 ps    +12.4 ps    +0.5 ps
global route              flow, estimate         +19.0 ps    +19.0 ps    +0.6 ps
final                     flow, extracted        +14.6 ps    +25.8 ps    +10.1 ps
final                     sign-off               +17.3 ps    +24.9 ps    +2.3 ps
========================  =====================  ==========  ==========  ==========

The sign-off reads hold at FF 7.8 ps below the flow's extraction at the SRAM inputs, whose typical
only views the flow and the sign-off derate differently.

Clocks
------

The sign-off's mean register insertion at SS is 306.2 ps for core_clk and 309.1 ps for cfg_clk
(223.5 and 215.8 ps at TT, 176.5 and 162.2 ps at FF), against 373.4 and 368.4 ps in release 2.0.
Port skew is 15.3 ps, the clock skew 27.8 ps and the largest clock slew 43.7 ps. The layout holds
1,315 hold buffers, 33 of them in front of SRAM inputs (``make sram-hold``).

============  ========  ========  ========  ========  ========  ========  ========  ========
Figure        A0        B0        A1        B1        A2        B2        Q0        Q1
============  ========  ========  ========  ========  ========  ========  ========  ========
Advance       34.8      47.9      40.2      41.5      43.9      47.6      37.9      42.1
ENA setup     +317.8    +304.2    +386.3    +398.8    +303.0    +279.0    +168.8    +190.5
ce_in setup   +449.9    +423.7    +478.2    +503.6    +425.7    +398.3    +269.9    +289.7
============  ========  ========  ========  ========  ========  ========  ========  ========

(ps; the advance on the register mean from the flow's final report, the setup slacks at SS from the
sign-off.) No enable is registered a cycle ahead.

Other figures
-------------

cycles_per_pixel 2.0 and latency_cycles 23. Static IR drop 1.12% of the supply. Sign-off power of
the workload's steady state 49.3 mW with the macro adders, of which the macros 32.86 mW (each bank
4.835 to 4.902 mW and each queue macro 1.841 and 1.849 mW with their adders). 18,151 synthesized
cells, 22,736 placed, of which 252 spare and tie cells, with 3,513.8 um2 of cell area (30.6 um2 of
it spares) and 48.2% utilization of the core. 0 judged DRC markers on the draw's 105 windows,
LVS clean, 0 router violations, mutants 100%. The channel cells all stand in their channel (0 of
1,080 outside), and 243 nets cross the edge of the abutted pairs 1 and 2.

Not run here: the hand-off views (``handoff5``), the power run against the 2.1 bounds (``power3``)
and the other DRC draws (``drc21``).
