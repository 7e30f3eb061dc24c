Fill inputs closed by delay cells of least ratio
================================================

The first attempt of release 3.1 on the fill inputs, built to routing and read by the sign-off's
slack and electrical groups. Its budget was worked in `window31 <2026-12-22_window31.rst>`_ before
the first build. Every build ran ``make layout NUM_THREADS=4 LONG_THREADS=8`` from the tree stage on
the placement of the main line (the same placement as release 3.0's), in a build folder of its own,
and ``signoff run signoff/frc_sampler.toml --only slack,electrical -j 8`` with its own ``--out``.

Means
-----

* The entries' gate branches aim their latest register at the register mean at both corners
  (release 3.0: 10 to 15 ps ahead, keeping the earliest).
* The ECO stage repairs hold on the rest of the design first, with the fill inputs' hold set
  false, then on the fill inputs alone with BUFx6f_ASAP7_75t_SL, the only cell that the repair may
  then use, to a 2 ps margin. The input buffers keep their size.
* Slew is repaired once more after the hold repairs.
* An end of a fill input still under 2 ps of hold on extracted wires takes the variant of its
  single-load driving cell that leaves the most of the lesser of its hold over 2 ps and its setup
  over 3 ps (``trim_port_hold``).

Builds
------

Sign-off figures where the sign-off ran, else the flow's extraction. Setup at SS and hold at FF in
func, ps. Fill cells are the BUFx6f_SL cells that the fill repair added.

=====  ========================================  ==========  ==========  =====  ============================================
Build  Change                                    Setup SS    Hold FF     Cells  Result
=====  ========================================  ==========  ==========  =====  ============================================
1a     means as above, first build               n/a         -29.8 flow  0      the fill inputs kept their false hold path
                                                                                (reading the constraints again keeps it)
1b     exception unset by name                   -0.3        +0.3        1,064  sign-off: one end, fill_tvalid to the ready
                                                                                register; slew 6.5 ps over on a delay cell
                                                                                at two SRAM inputs
1c     handshake registers at the mean, slew     -1.7 flow   -14.2 flow  1,052  the ungated branch landed 6.9 ps early at SS
       repaired after hold                                                      and 6.6 ps late at FF, and the write pointer
                                                                                could not take three cells
1d     handshake registers back at 30 / 16 ps    +3.2        -0.4        1,027  sign-off: hold at FF on fill_tvalid to the
       ahead                                                                    ready register
1e     SRAM taps of the main line, first trim    +3.8        -0.5        885    sign-off: hold at FF on fill_tvalid to the
       (margin 4)                                                               write pointer; no variant met 4 ps
1f     trim by the lesser margin (2 ps hold, 3   +3.8        +0.7        885    sign-off slack and electrical pass; AO32x1_L
       ps setup)                                                                to AO32x1_R at the write pointer
1g     skew delay levels of the main line        +2.7        +2.0        992    sign-off slack, electrical and clocks pass;
       merged                                                                   the own check fails three branches against
                                                                                their offsets
1h     branches aimed again at the ECO stage,    n/a         n/a         n/a    stopped twice on script errors, then took
       first version                                                            delay buffers that moved branches further
                                                                                off; not judged
1i     aim kept only where it helps (tolerance   -0.05       +2.2        937    handshake branch 42.0 ps ahead at SS, past
       5 ps)                                                                    41.7; fill_tvalid to the write pointer
1j     handshake branch aimed at 24 / 12 ps      +0.3 flow   -11.5 flow  1,083  the aim's buffer above the sinks put the
                                                                                branch 14 ps late at SS and 12 at FF
1k     aim buffer at the branch buffer's input,  +1.2        +1.8        1,091  sign-off slack, electrical and clocks pass;
       tolerance 10 ps, handshake branch at 26                                  the own clock tree check passes
       / 14 ps
=====  ========================================  ==========  ==========  =====  ============================================

Sign-off of build 1f, func, ps (run ``so_a1f``):

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS func         +3.8        +64.3       +90.9
Hold WNS func          +16.1       +5.6        +0.7
Setup WNS shift        +1,105.1    +1,226.5    +1,291.0
Hold WNS shift         +23.9       +15.0       +6.6
=====================  ==========  ==========  ==========

The fill_tvalid ends at the sign-off of 1f: setup at SS +4.9 (write pointer), +9.4 (ready),
+26.3 (valid); hold at FF +1.6, +3.7 and +0.7.

Cause and reading
-----------------

The window's figures held. The data ends take two or three cells: on extracted wires a BUFx6f_SL
adds about 19 ps at SS and 10 ps at FF in place (the Liberty figure at 1.5 fF and 20 ps slew is
16.6 and 10.7), which is a ratio of about 2 with the derates, not the 1.7 of the budget, so the
worst entry kept +3.8 ps instead of +11. The fill_tvalid ends bind: their branch is ungated and
runs ahead of the gated mean by 2.7 times as much at SS as at FF, and their logic leaves less setup,
so a whole delay cell was too coarse there and the trim by cell variant carried the last few ps.

Entries and their nets in the release layout
--------------------------------------------

``python3 scripts/fill_nets.py --def build/flow/final.def`` on the layout of run signoff13 (build
1k rebuilt, final DEF fdf8fda6) gives the entries by the clock net of their slice's gate and the
layer and length of every net from a fill input through its input buffer and delay cells to the
entries' D pins (generated file ``2026-12-23_cells31_nets.txt``). The 488 entries stand in the
fill band in 16 groups of 30 to 34 registers, two for each of the eight slices, from x 31.4 um to
247.6 um and y 171.4 um to 176.6 um, along the north edge. The 244 inputs reach
their 488 D pins through 1,331 buffers (the input buffers and the delay cells), with 6.8 to 43.2
um of wire an input (mean 14.4 um). That wire lies 27% on M2, 37% on M3, 20% on M4 and 16% on M5
and M6: the delay comes from the cells, and no net was given a layer or length of its own.
