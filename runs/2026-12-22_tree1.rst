Clock tree of release 2.1 on the release 2.0 placement
======================================================

The first layouts of release 2.1 keep the placement of release 2.0 (its floorplan, global
placement and scan stitch are unchanged) and change only the clock tree stage and the repairs
after it, as the trace (``trace``) suggested. Each was built by ``make layout`` with 4 and 8 threads
and judged by ``signoff run signoff/frc_sampler.toml --only slack,electrical,clocks``.

=====================================  =========  ==========  ==========  ================  =============  =========
Layout                                 Mean SS    Setup SS    Hold FF     Hold buffers,     SRAM advance   Port skew
                                                                          all / SRAM
=====================================  =========  ==========  ==========  ================  =============  =========
2.0, signoff9                          373.4 ps   +2.1 ps     +5.1 ps     2,414 / 544       44.7 to 68.0   20.0 ps
tree1a, commit 7a26718 (so21_1)        300.2 ps   +24.8 ps    +6.9 ps     1,755 / 368       15.1 to 60.5   18.8 ps
tree1b, commit 4a9e150 (so21_2)        300.4 ps   +26.4 ps    +8.3 ps     1,305 / 2         31.8 to 65.3   18.5 ps
=====================================  =========  ==========  ==========  ================  =============  =========

Mean SS is the sign-off's mean register insertion of core_clk at the slow corner (cfg_clk 305.8 ps
in both layouts), hold buffers are the final layout's ``hold*`` cells and the count of ``make
sram-hold``, and the SRAM advance is each macro's clock ahead of the register mean in the flow's
final report. Every check of the three groups passed on both layouts. The shift mode held +1,601.6
ps of setup and +8.3 ps of hold (FF) on tree1b, and the clock slew at the registers reached 46.5 ps.

tree1a
------

The channel regions are lifted while the tree is built and repaired, and put back before
legalization, with every cell that then stands in a strip joined to its channel. The skew limit
rises from 30 to 70 ps, and the leaves aim at 2.5 times the libraries' slew. The tree builder then
built a tree of 5 to 7 levels, with a latency of 319 to 340 ps by the flow's estimate, and 270 tree
and repair cells joined a channel. The fill inputs kept two delay cells each (HB3 and HB2), and
their worst setup path at SS held +25.3 ps. The queue and bank macros' clocks came out of the ECO
stage's tapping passes with a spread of 15.1 to 60.5 ps, so A2 missed the 50 +- 20 ps band, and
368 hold buffers stood in front of SRAM inputs.

Counted by the start and end of their chains, the 1,755 hold buffers were 721 on input ports (486
on fill_tdata, 196 on kern_tdata), 559 in front of scan inputs, 360 in front of SRAM inputs and 59
between registers. The clock tree stage had added 959 of them on placement estimates and the ECO
stage 745 on extracted wires.

tree1b
------

At the clock tree stage the placement estimates read the fill registers' clock 32.5 ps after the
budgets' reference at FF (fill_tdata[100]), against 18.7 ps by the sign-off on the routed layout,
and the 5 ps hold margin of that stage gave each fill input two delay cells. The clock tree stage
now repairs only ends that miss (margin 0, in func and in shift), and the ECO stage repairs on
extracted wires with its own 10 ps margin. The fill inputs came down to 414 delay cells, the SRAM
inputs to 2, and every SRAM advance returned to the band.

Tried and left
--------------

Two other hold settings were built on the same placement in scratch folders: a clock tree stage
margin of -30 ps moved the repair into scan shift and the ECO stage and ended with 2,365 hold
buffers; a margin of 2 ps overflowed one gcell edge in global routing, where the flow stops. Giving
the timing of the clock tree stage the extraction rules, or another clock wire layer, changed no
figure, because the tree builder prices clock wires by the layers that they will be routed on.
Splitting the clock gates whose registers span more than 60 um into copies left the hold buffers
at 1,744 and raised those on SRAM inputs to 828, since the address registers then ran earlier
against the macros.
