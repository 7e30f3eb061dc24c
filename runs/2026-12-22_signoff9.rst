Release 2.0 layout: channel regions, the 1.1 core, and sign-off
===============================================================

The layout of commit 0c70bc0, the first with each bank pair's channel registers and macro clock
gates bound to their channel and with the core fixed at release 1.1's size. ``make layout timing``
built it from synthesis in 1 min 31 s with the default thread counts (4, and 8 for the clock tree,
routing and ECO stages). Its DEF has sha256 4fca67a1… and a second build in another folder gave
the same file. ``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off and every own
check on it (signoff9, 19 min 19 s) and renewed ``runs/signoff.csv``.

Floorplan
---------

Synthesis of the gated RTL has 18,151 cells against 18,227 for release 1.1. At the target
utilization the floorplan would have made the core 279.450 um wide, 0.162 um narrower than
release 1.1's, which moved four bank macros and 400 of the 643 pins. The core is now fixed at
release 1.1's 279.612 x 174.690 um (``core_size``). The floorplan check gives 47.0% utilization,
the outline, pins and supply pins of release 1.1, and passes 27 of 27 items. The hand-off read-back
compares the LEF with release 1.1's pin by pin.

Each pair's region stands in its channel 3 um inside the macros' 1 um keep-outs, with a strip to
each macro's clock pin for its gate, and holds 360 cells: channel_address, channel_data, write_a,
write_b, read_valid, read_frame, read_shift, shifted_rows, the pair's three clock gates and its two
macro clock gates. ``scripts/channel_registers.py`` on the two final layouts:

=============  =====================================  ================================
Layout         Channel cells outside their channel    Nets across the pair 1|2 edge
=============  =====================================  ================================
1.1            506 of 1,074 (up to 96.5 um away)      130
2.0            0 of 1,080                             240
=============  =====================================  ================================

More nets cross the abutment because every write-data bit loads channel_data in all three pairs,
and with each pair's flops in its own channel the bit has loads on both sides of the edge (213 of
the 240 are channel_data nets). Each macro clock gate stands 1.8 to 6.7 um from its clock pin.

Flow timing
-----------

========================  =====================  ==========  ==========  ==========
Stage                     Timing                 Setup SS    Hold SS     Hold FF
========================  =====================  ==========  ==========  ==========
placement                 flow, estimate         -7.8 ps     n/a         n/a
clock tree, as built      flow, estimate         -79.0 ps    -44.4 ps    -41.2 ps
clock tree, repaired      flow, estimate         +3.9 ps     +21.6 ps    +5.1 ps
final                     flow, extracted        +1.9 ps     +20.8 ps    +10.1 ps
final                     sign-off               +2.1 ps     +21.6 ps    +5.1 ps
========================  =====================  ==========  ==========  ==========

The router finished with no overflow and no violation. The worst setup paths run from fill_tdata
into the fill port's entry registers through two HB3 hold cells that the port's hold needs. The
tree spends its 30 ps skew bound: the registers see core_clk from 379.6 to 423.3 ps at the end
(mean 404.3), against 347 to 367 ps in the first gated layout without regions. The layout holds
2,414 hold buffers (budget 4,000), against 1,407 in that first layout.

SRAM clocks
-----------

Advance of each SRAM clock on the register mean at SS (``reports/final_sram_advance.txt``), the
hold buffers in front of its inputs (``make sram-hold``), and the setup slack at SS of the gate's
enable and of ce_in, from the sign-off's timing table:

=====  ============  ============  ===========  ===========  ==========  ==========
Macro  Advance 1.1   Advance 2.0   Hold 1.1     Hold 2.0     ENA setup   ce_in setup
=====  ============  ============  ===========  ===========  ==========  ==========
A0     52.4 ps       53.0 ps       0            89           +233.5 ps   +366.8 ps
B0     59.2 ps       68.0 ps       0            0            +264.5 ps   +371.0 ps
A1     44.5 ps       49.7 ps       83           59           +364.4 ps   +473.3 ps
B1     51.4 ps       53.0 ps       69           24           +348.7 ps   +458.9 ps
A2     56.2 ps       64.0 ps       0            19           +303.6 ps   +407.3 ps
B2     52.2 ps       59.1 ps       0            22           +238.8 ps   +348.1 ps
Q0     44.0 ps       47.6 ps       108          176          +184.6 ps   +301.2 ps
Q1     54.2 ps       44.7 ps       65           155          +215.0 ps   +322.0 ps
all                                325          544
=====  ============  ============  ===========  ===========  ==========  ==========

Every gate's enable arrives in time (184.6 ps of slack or more), so no enable is registered a cycle
ahead. Its enable is due 102 to 117 ps before ce_in. The SRAM inputs carry 219 more hold buffers
than in release 1.1, most of them in front of the queue macros, where Q1's advance fell from 54.2
to 44.7 ps and the hold margin at FF is then covered by buffers (worst FF hold into Q0 +9.6 ps).

Sign-off
--------

::

    SIGNOFF PASS frc_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The record check is not applicable in a run that writes the record.)

================================  ==========  ==========  ==========
Figure                            SS          TT          FF
================================  ==========  ==========  ==========
func setup WNS                    +2.1 ps     +110.0 ps   +156.1 ps
func hold WNS                     +21.6 ps    +14.6 ps    +5.1 ps
shift setup WNS                   +1,697 ps   +1,775 ps   +1,818 ps
shift hold WNS                    +21.6 ps    +14.6 ps    +5.1 ps
================================  ==========  ==========  ==========

TNS 0 everywhere. IR drop VDD 0.94%, VSS 0.91%. Power on the workload's steady state 50.44 mW with
the IR adders, of which 32.86 mW are the macros with their adders. Placed cells 23,699, cell area
3,585 um2, utilization 48.3% routed. 2.0 cycles per pixel, latency 23 cycles. Coverage 99.3% of
lines and 98.8% of branches, mutants 30 of 30 and 20 of 20. DRC 0 judged markers in the sampled
windows, 0 router violations, LVS clean.

Each macro's model power on the steady state and its total with the adder (``make
check-macro-power``): the banks 1.835 to 1.901 mW, with the adder 4.835 to 4.901 mW (at least 4.5);
the queue macros 1.591 and 1.599 mW, with the adder 1.841 and 1.849 mW (at least 1.5).

The own checks that ``make signoff`` ran all passed: four-state reset on RTL and netlist, scan
shift of all 16 chains with a clean pulse on every macro at every shift edge, clock
trees with the eight SRAM advances, SLVT 17.2% of the cells (at most 28%), floorplan (27 of 27), gated share (94.4% of the flops), the
power run in judge mode, and every self-test.
