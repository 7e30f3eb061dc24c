Release 2.2 patch on the 2.1 layout
===================================

Release 2.2 adds the frame-done flag in STATUS bit 9 and reads ID 0x46524302. It is a metal-only
change of the release 2.1 layout (final DEF c5892ec6...), made by the patch ``eco/eco2.metal`` on
17 spare cells of four islands, with no cell added, removed, moved or resized. The spares in use
are listed in ``eco/eco2_spares.txt``. This record gives the patch, the stage's timing, six
sign-off groups and part of the goals, the scan shift and the equivalence job, run while the patch
was made. The whole sign-off of the changed layout, with the own checks, is recorded in
`signoff11 <2026-12-22_signoff11.rst>`_.

The base was a copy of the release layout in ``build/base21``, and every result lies in the
worktree's build folder::

   make eco-change-source eco-change-synth ECO=eco2
   make metal-change METAL_BASE=build/base21 METAL_PATCH=eco/eco2.metal METAL_OUT=build/eco2/layout NUM_THREADS=4
   signoff run signoff/frc_sampler_eco2.toml -D eco_build=build/eco2 -D flow_build=build/base21 \
       --only frozen,slack,electrical,clocks,equiv -j 4 --out build/so_eco2_a
   signoff run ... --only routing,antenna,goals -j 4 --out build/so_eco2_b
   signoff run ... --only frozen,goals -j 4 --out build/so_eco2_c
   make eco2-equiv NUM_THREADS=4

The logic as built
------------------

The frame end is registered beside the output port, from the NAND of the port's own nets
(``net3049`` drives out_tuser[1] and already holds out_tvalid, ``net2949`` is out_tready behind its
input and hold buffers). The spare flop has QN alone, so it holds the complement and its QN is
frame_end. The held copy stands in island south3, halfway to the AXI4-Lite island, and the event
is built there as the NAND of the inverted frame end and the held copy's QN. The event then runs
78 um on to island axil.

The frame-done flag is a spare flop on the cfg_clk leaf next to axil, with its clear and reset in
front of D:

* ``eco2_clear_upper`` is NOR(NAND(write_cycle, aw_status), QN of wstrb_q[1]), that is a STATUS
  write with strobe 1.
* The AOI21 holds the flag, frame_done and not (``eco2_clear_upper`` and wdata_low[9]), from the
  flag's QN.
* The OAI21 with the status flags' reset copy (``net1276``) and the inverter after it give the next
  value, rst_n and (event or the held flag).

Read data bit 9 takes the OAI21 of the flag's QN, NAND(``_20750_``, ``_20761_``) and the inverted
2.1 next value ``_20797_``, so the flag is ORed in when STATUS is read and the read data register
loads (``_20750_`` is read_cycle or the clear of the read data, ``_20761_`` is the STATUS decode
without that clear). For the ID, ``eco2_id_load`` is NOR(``net1442``, ``_20794_``), the ID decode
as the read data register loads, and it flips bits 0 and 1 of the 2.1 next values through the two
XOR2 cells. The 2.1 logic reads 1 in bit 0 and 0 in bit 1 for the ID, so the ID now reads
0x46524302. STATUS and FRAME_COUNT reads are unchanged, and the clear after the handshake still
wins because both decodes hold its inverse.

============  ==============  =======  ====================================================
Island        Cell            Master   Pins
============  ==============  =======  ====================================================
out           spare_out_2     NAND2x1  A ``net3049``, B ``net2949``, Y to the flop's D
out           spare_out_8     SDFHx1   CLK ``clknet_leaf_44_core_clk``, QN ``eco2_frame_end``,
                                       SE ``net220``, SI ``_00086_``
south3        spare_south3_8  SDFHx1   CLK ``clknet_leaf_29_core_clk``, D ``eco2_frame_end``,
                                       SE ``net236``, SI ``_03980_``
south3        spare_south3_0  INVx1    A ``eco2_frame_end``
south3        spare_south3_2  NAND2x1  A the inverter, B the held copy's QN, Y the event
axil          spare_axil_2    NAND2x1  A ``_07299_`` (write_cycle), B ``_20864_`` (aw_status)
axil          spare_axil_3    NOR2x1   A the NAND2, B ``_03854_`` (QN of wstrb_q[1])
axil          spare_axil_4    AOI21x1  A1 the NOR2, A2 ``_20895_`` (wdata_low[9]), B the
                                       flag's QN
axil          spare_axil_5    OAI21x1  A1 the event, A2 the AOI21, B ``net1276``
axil          spare_axil_0    INVx1    A the OAI21, Y to the flag's D
axil          spare_axil_8    SDFHx1   CLK ``clknet_leaf_7_cfg_clk``, QN
                                       ``eco2_frame_done_n``, SE ``net281``, SI ``_03741_``
axil          spare_axil_6    XOR2x1   A ``_20760_``, B ``eco2_id_load``, Y to rdata_q[0]
south6        spare_south6_2  NAND2x1  A ``_20750_``, B ``_20761_``
south6        spare_south6_0  INVx1    A ``_20797_``
south6        spare_south6_5  OAI21x1  A1 the flag's QN, A2 the NAND2, B the inverter, Y to
                                       rdata_q[9]
south6        spare_south6_3  NOR2x1   A ``net1442``, B ``_20794_``
south6        spare_south6_6  XOR2x1   A ``_20766_``, B ``eco2_id_load``, Y to rdata_q[1]
============  ==============  =======  ====================================================

No spare clock gate is used, because its enable and test enable are tied low. Each spare flop
joins the chain of its neighbours between two flops on the same clock, and the next flop's SI is
moved onto its QN:

==============  =====  ==============================  ==============================
Flop            Chain  After                           Before
==============  =====  ==============================  ==============================
spare_out_8     14     u_output_packer.spare_read[0]   u_output_packer.spare_read[1]
spare_south3_8  11     u_blender.pixel_valid           u_blender.pixel_last_of_frame
spare_axil_8    15     u_registers.frame_count[13]     u_registers.frame_count[12]
==============  =====  ==============================  ==============================

Nets
----

The patch check found 126 edits, which reconnect 63 pins of 23 cells and change 49 nets, 17 of them
new. The stage rerouted 34 existing nets: 32 whose pins changed and 2 neighbours (``_07232_`` and
``_20824_``). Besides the tie nets of the four islands, the existing nets that changed are the
sources above, the three clock leaf nets, the three scan enable nets and the scan links
``_00086_``, ``_03980_`` and ``_03741_``. The long new nets:

=========================  ==============  ==============================
Net                        Length          Layers
=========================  ==============  ==============================
``eco2_frame_end``         78.6 um         M4 72.7 um, M2 and M3 5.9 um
``eco2_event_frame_end``   78.0 um         M4 47.3 um, M3 30.7 um
``eco2_frame_end_held_n``  22.3 um         M4 19.4 um
=========================  ==============  ==============================

The leaf ``clknet_leaf_29_core_clk`` grew from 35.8 to 55.0 um for the held copy, whose island
stands 19 um from the leaf's nearest register. The other two leaves grew by 3.9 and 1.0 um. No
spare buffer was needed, because the electrical check's worst slew and load stay at the same pins as
on the 2.1 layout.

Results
-------

The stage took 40 s with 4 threads and the router left no violation::

   flow: 126 edits, 17 nets made, 109 pin changes
   flow: 49 nets change their pins and are routed again
   flow: routed with no violation and no antenna violation
   flow: 0 cells added, 0 removed, 0 moved or resized
   flow: chain 11 traced, 264 flops
   flow: chain 14 traced, 264 flops
   flow: chain 15 traced, 135 flops

The final DEF is af9faee4..., the netlist fe369400... and the GDS 077dc519.... A second run of
the committed stage into another folder gave the same DEF. The stage's own timing, on the flow's
extraction at its two corners:

==========  =================  ==========  ==========
Mode        Check              Before      After
==========  =================  ==========  ==========
func        setup, SS          +14.6 ps    +14.6 ps
func        setup, FF          +157.3 ps   +157.3 ps
func        hold, SS           +25.8 ps    +25.8 ps
func        hold, FF           +10.1 ps    +8.0 ps
shift       setup, SS          +1,597.8    +1,597.6
shift       setup, FF          +1,777.8    +1,777.6
shift       hold, SS           +25.8 ps    +25.8 ps
shift       hold, FF           +10.1 ps    +8.0 ps
==========  =================  ==========  ==========

No end failed after the change. Hold at FF is now set by the new flop's D from out_tready, whose
input delay is 0 at the mean clock arrival. The new ends, taken with the same extraction and the
TT libraries added (the shift mode gives the same hold at these ends):

=======================================  ==========  ========  ========  ========
End (func)                               Setup SS    Hold SS   Hold TT   Hold FF
=======================================  ==========  ========  ========  ========
spare_out_8/D, from out_tready           +252.3 ps   +39.9     +18.1     +8.1
spare_south3_8/D                         +678.9 ps   +86.8     +55.9     +35.6
spare_axil_8/D, from spare_out_8         +529.5 ps   +130.9    +84.7     +56.8
rdata_q[9]/D                             +410.1 ps   +88.7     +53.4     +32.7
rdata_q[0]/D                             +478.1 ps   +108.1    +65.7     +42.5
rdata_q[1]/D                             +461.5 ps   +135.2    +88.7     +61.0
spare_out_8/SI                           +774.1 ps   +74.9     +45.6     +28.2
spare_south3_8/SI                        +726.7 ps   +106.0    +67.5     +43.9
spare_axil_8/SI                          +1,721.2    +67.4     +42.3     +25.4
spare_read[1]/SI                         +717.5 ps   +117.6    +74.9     +49.4
pixel_last_of_frame/SI                   +731.7 ps   +85.6     +54.6     +33.4
frame_count[12]/SI                       +1,694.5    +85.8     +55.1     +34.0
=======================================  ==========  ========  ========  ========

The crossing from the frame-end flops on core_clk to the flag on cfg_clk is timed as a single-cycle
path and keeps more than half a core_clk period.

Sign-off
--------

The run ``build/so_eco2_a`` passed all five groups, and setup at SS stays above the release's
+15 ps:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +16.9 ps     +113.4 ps    +159.7 ps    +24.9 ps     +17.6 ps     +2.3 ps
shift  +1,650.2     +1,750.5     +1,799.3     +24.9 ps     +17.6 ps     +2.3 ps
=====  ===========  ===========  ===========  ===========  ===========  ===========

::

   PASS  frozen       10 of 10 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 362 s
   figures: period_ns=0.941 setup_slack_ns=0.016909 hold_slack_ns=0.002254

Against release 2.1 (signoff10), the worst setup at SS is the same path from fill_tdata[208] and
lost 0.4 ps, and every hold figure is unchanged. The fill port's budget counts from the mean
core_clk arrival, which now has two more registers. This was not traced further. The equivalence
group proved 4,083 of 4,083 next states against the patched copy's synthesized netlist. The
electrical check's worst slew (0.2625 ns at rebuffer11/A) and load (8.9 fF at input2955/Y) are
away from the change, and the mean core_clk insertion at SS is 306.2 ps as in 2.1.

A second run, ``build/so_eco2_b``, passed routing (no open in 26,696 signal nets, no short, no
rule violation), with antenna not applicable on this kit. A third, ``--only frozen,goals`` in
``build/so_eco2_c``, passed the frozen check again and the change's four goals (no cell added,
removed, moved or resized, with 51 nets rerouted). The specification's goals on the bench's
cycles per pixel and latency and on the die area had no figure in so short a run and stood as
errors.

Equivalence
-----------

``make eco2-equiv`` proves the changed netlist equal to the patched RTL in two jobs. The first
proves the patched copy's RTL equal to its synthesized netlist, as ``make equiv`` does. The second
compares that netlist with ``build/eco2/layout/final.v``. Its registers are paired by the proof
instead of by name, and every power-up of the changed netlist must act as one of the synthesized
netlist's, because the spare flops keep their names and two of them hold a complement. Both jobs
gave a proof, in 21 s with synthesis::

   equiv: proving rtl
   equiv: proving gates
   equiv: PASS, .../eco2/layout/final.v equals the RTL

The second job with the registers paired by name, as for the main line, gave no answer, with the
spare flops and the new registers left without a partner. ``make eco2-equiv-selftest METAL_BASE=build/base21``
applies ``tests/metal/eco2_wrong_bit.metal``, the patch with the bit 0 XOR fed from bit 1's next
value, and needs a difference. It passed::

   equiv: DIFFERENT in .../eco2/bad_bit/equiv/gates
   make: eco2 equivalence selftest passed, tests/metal/eco2_wrong_bit.metal is not equivalent

Given the correct patch in its place it failed, as it must. A variant that takes the flag's clear
from strobe 0 instead of strobe 1 also failed, but only with no answer, because the flag has no
partner by name. With the reset named the job ran out of its search time after 7 min 47 s, so that
variant is not kept as the self-test's input.

Scan
----

The scan shift check on the changed netlist and the stage's chain listing passed every chain,
with chains 11 and 14 of 264 flops and chain 15 of 135, and the macro clock check::

   python3 scripts/scan_shift.py --netlist build/eco2/layout/final.v \
       --chains build/eco2/layout/reports/scan_chains.txt --work build/eco2/checks/scan
   scan:    11  core_clk    264     264          2          264       264  true      pass
   scan:    14  core_clk    264     264          2          264       264  true      pass
   scan:    15  cfg_clk     135     135          0          135       135  inverted  pass
   SCAN PASS

Not run
-------

The rest of the sign-off was not run: lock, design, bench, coverage, mutants, gatesim, size, rtl,
structure, crossings, placement, macros, grid, power, ir, DRC and LVS on the GDS, corners,
parasitics, sdc, constrained, exceptions, rebuilt, levels, faults and record. Three of the goals
were not judged. Of the project's own checks only the scan shift was run. The spare check, the floorplan
check, the gated share, the four-state reset check, the power run and the clock tree check were not
run, and the spare and floorplan checks still take every spare as unused, so they must read
``eco/eco2_spares.txt`` first. No simulation of the changed netlist exercised the flag or the ID.
The new ends' slacks come from the stage's timer with the TT libraries added by hand, which read
setup at SS 0.2 ps lower than the stage itself.
