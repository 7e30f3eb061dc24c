Sign-off of the release 3.0 layout
==================================

The layout of commit 19fd94a (layout14 of closure3 with the fill inputs' hold margin at 5 ps)
was built and signed off with the record renewed::

    make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=8

A fresh clone of the same commit, with an empty build folder, rebuilt the same final DEF
(cb3a7428...) before its run was stopped.

Verdict
-------

::

    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.021991 ns (at least 0), fill_tvalid to u_fill_port.ready$_DFF_P_/D;
            165 of 11137 endpoints miss, by 1.461 ns in all [open: ...]
    PASS  faults       10 of 10 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frc_sampler (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every check but slack passed: lock, design, bench (16 of 16), coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, electrical, clocks (16 of 16), sdc, constrained, exceptions, goals and faults (10 of
10). The only failing slack item is setup at SS in func, on fill inputs alone, and it stands in
tb/pending. Every setup miss starts at a fill input.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      -22.0       +23.7
func   TT      +48.2       +13.0
func   FF      +82.2       +1.6
shift  SS      +1,575.0    +23.7
shift  TT      +1,702.8    +13.0
shift  FF      +1,776.4    +1.6
=====  ======  ==========  ======

Other figures: 20,338 synthesized and 26,089 placed cells, 4,581 registers, 3,949.4 um2 of cells,
49.1% utilization, die 50,826.7 um2, mean insertion of core_clk at SS 289.3 ps (cfg_clk 290.0 ps),
clock skew 68.7 ps, IR drop 1.34% (9.35 mV) with the macros at 5.08 and 1.69 mW, 56.78 mW in the
sign-off's power (35.80 mW of it the macros with their adders), 0 router violations, 0 judged DRC
markers on the sampled windows, 99.4% of lines and 98.9% of branches covered, 100% of mutants
killed, latency 23 cycles and 2.0 cycles per pixel.

Own checks
----------

The own checks ran after the sign-off. Four-state reset (RTL and netlist), scan shift, SLVT
(14.0% of 25,861 cells), SRAM gates (1.74 to 2.38 um from their pins), floorplan, spares, gated
share, the power run and every self-test passed. The power run gave 37.400 mW in the workload's
steady state at 833 ps and 3.443 mW idle (``POWER RUN PASS (gating judged)``), reported
without bounds.

The clock tree check failed. Its skew is 73.2 ps against 47 ps, because the port branches stand
the fill and port registers up to 38 ps ahead of the mean on purpose, and four SRAM clocks stand
outside the 50 +- 20 ps advance band (bank A0 -2.6, A1 77.3, B1 78.2 and queue Q0 27.2 ps). The
sign-off's own clock checks, port skew among them, passed.

Ports
-----

``make port-branches PORT_DB=build/flow/final.odb`` on the flow's extraction, against the mean of
the registers (min / mean / max in ps):

==================================  =====================  =====================  =====================
Branch                              SS                     TT                     FF
==================================  =====================  =====================  =====================
fill entries (488)                  -38.4 / -23.8 / -3.4   -26.8 / -17.0 / -0.7   -22.9 / -12.9 / -0.0
fill handshake and reset copy (5)   -29.5                  -17.6                  -11.9
kern beat register (196)            -15.6 / -12.0 / -10.0  -9.6 / -6.9 / -5.4     -6.9 / -4.6 / -3.4
out head (43)                       -16.5 / -14.8 / -14.3  -16.7 / -14.9 / -14.4  -16.0 / -14.1 / -13.6
==================================  =====================  =====================  =====================

fill_tready has +39.9 ps of setup at SS from the ready flop and +38.3 ps from the north reset copy,
with +23.0 and +24.3 ps of hold at FF. The fill inputs carry 332 hold cells, fill_tvalid has
-23.9 ps and the fill data -24.6 ps of setup at SS on the flow's extraction, and kern_tready has
+196.5 ps and the out outputs +118.6 ps.
