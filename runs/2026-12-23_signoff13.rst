Sign-off of the release 3.1 layout
==================================

The layout of commit 06d3bd2 (build 1k of cells31 on the main line) was built from the committed
sources and signed off with the record renewed::

    make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

The floorplan and placement are release 3.0's (unchanged inputs), and the tree, routing and ECO
stages ran again. Final DEF fdf8fda6.

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  clocks       16 of 16 items passed, 719 s
    PASS  faults       10 of 10 items passed, 290 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make: sign-off passed for frc_sampler

Every check passed: lock, design, bench (16 of 16), coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, electrical (13 of 13), slack, clocks, sdc, constrained, exceptions, goals and faults.
The pending list is empty.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +1.2        +15.6
func   TT      +62.4       +8.2
func   FF      +90.2       +1.8
shift  SS      +1,095.9    +20.4
shift  TT      +1,219.1    +17.4
shift  FF      +1,287.3    +7.0
=====  ======  ==========  ======

The worst setup ends at SS are fill inputs: fill_tvalid to valid[1] (+1.2 ps) and to the ready
register (+3.5 ps), then fill_tdata[119] to its entry (+4.2 ps). The worst hold end at FF is
fill_tdata[4] to entry_1 (+1.8 ps). fill_tready has +60.0 ps of setup at SS (from the reset
copy) and +51.8 ps of hold at FF (from the ready register). Shift setup fell from release 3.0's
+1,575 ps because the tester's window now strobes the outputs earlier (run shift_window).

Other figures: 20,338 synthesized and 26,049 placed cells, 4,581 registers, 4,048.8 um2 of cells,
49.3% utilization, die 50,826.7 um2, mean register insertion of core_clk at SS 295.7 ps by the
sign-off's measure (cfg_clk 301.3 ps), port skew 23.9 ps, largest clock slew 48.8 ps, IR drop
1.03% (7.18 mV) with the macros at 5.08 and 1.69 mW, 57.95 mW in the sign-off's power (35.80 mW
of it the macros with their adders), 0 router violations, 0 judged DRC markers on the sampled
windows, 99.4% of lines and 98.9% of branches covered, 100% of mutants killed, latency 23 cycles
and 2.0 cycles per pixel.

Own checks
----------

The own checks ran after the sign-off and all passed: four-state reset (RTL and netlist), scan
shift, SLVT (15.4% of 25,821 cells), the clock tree check, SRAM gates (1.74 to 2.91 um from their
pins), floorplan, spares, gated share, macro power, the power run and every self-test. The power
run gave 38.572 mW in the workload's steady state at 833 ps and 3.917 mW idle, reported without
bounds (release 3.0: 37.400 and 3.443 mW).

=============================================  ===============  ===============  ===============
Clock tree check, late arrivals                SS               TT               FF
=============================================  ===============  ===============  ===============
core_clk outside the port branches, 3,709      304.0 to 334.6   214.9 to 239.4   164.4 to 189.3
Skew outside the branches (at most 47 ps)      30.6 ps          24.5 ps          24.9 ps
Mean insertion, core_clk / cfg_clk             320.9 / 323.6    228.1 / 225.6    175.8 / 169.8
Fill handshake registers, latest (offset)      16.6 ahead (26)  no offset set    3.7 ahead (14)
Kernel handshake registers, latest (offset)    7.9 ahead (8)    4.8 ahead (8)    2.9 ahead (8)
Pixel output handshake registers (offset)      8.9 ahead (8)    6.9 ahead (8)    6.5 ahead (8)
=============================================  ===============  ===============  ===============

The SRAM clocks stand 40.3 to 63.2 ps ahead of the register mean (band 50 +- 20 ps): A0 49.0, B0
53.6, A1 51.6, B1 52.3, A2 63.2, B2 56.5, Q0 52.9 and Q1 40.3 ps.

``make port-branches PORT_DB=build/flow/final.odb`` (midpoint of early and late arrival, flow
extraction): the 488 fill entries stand -9.2 / -3.2 / +1.8 ps from the mean at SS (min, mean,
max) and -4.6 / -1.3 / +2.8 at FF, the fill handshake registers -12.9 at SS and -2.6 at FF, and
1,092 hold cells stand on the fill inputs (1,091 of them the BUFx6f_ASAP7_75t_SL cells of the
fill repair), 174 on the kern inputs and 2 on out_tready.

Not run here: the hand-off views, the integration figures and the metal-only trial (runs handoff8
and trial31), and the release run of a fresh clone.
