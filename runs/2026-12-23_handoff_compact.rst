Hand-off views of the compact part
==================================

The hand-off views of the compact part, cell frc_sampler_compact, were written from its layout
(final DEF sha256 071a731cee657d52af50cadce7e543e10dde3a541a5bfab730570836edfd9f58, the same
file that the main line's compact build of commit af5964d gave) and read back against the block,
its full sign-off run and release 1.1's reference LEF under the compact part's rules::

    make handoff handoff-check PART=compact NUM_THREADS=4

The views took about a minute and the read-back about 14 minutes, which ended with ``make:
hand-off check passed``. The views were first read back in a build folder of their own against a
full sign-off run of the same DEF made before the sign-off record held the part's rows, which
failed only the record check. They were then written and read back again in the main build folder
against the sign-off with the record, run ``signoff14`` (``SIGNOFF PASS frc_sampler_compact``),
with the same results: every worst slack and every end equal to the sign-off's, and ``make:
hand-off check passed``. The figures below are the same in both.

Views
-----

The LEF and the GDS have the die of 283.932 by 157.140 um and the 641 signal pins (north 262,
south 136, east 45, west 198), each once on its edge and layer as in the DEF. Both supply pins
have 26 shapes on M9. The GDS holds the eight SRAM abstracts where the DEF places them and 242
cells below the top, none of them empty.

Against release 1.1's LEF the compact LEF passed every rule of the compact part::

   pass  LEF outline against the reference: width 283.932 um as in tests/handoff/frc_sampler_1.1.lef, height 157.14 um as the part's die, 21.87 um under the reference's
   pass  LEF signal pins against the reference: 641 pins on M4, M5 with the reference's name, direction, use and layer, north 262 and south 136 at its x and shape, west 198 and east 45 in its order
   pass  LEF supply pins against the reference: 2 pins on M9 with the reference's name, direction, use and layer, straps not compared

The timing views link all 25,712 instances, the count of the logic components of the final DEF.
The SPEF leaves out no loaded net (422 drivers have no load), and the 16 chains traced in the
netlist (135 to 298 flops) equal the flow's listing. Every model's port timings lie within the
2 ps tolerance of the block's:

=====  ======  ========  ================
Mode   Corner  Compared  Worst difference
=====  ======  ========  ================
func   SS      2,272     1.20 ps
func   FF      2,272     0.58 ps
shift  SS      2,476     1.24 ps
shift  FF      2,476     0.59 ps
=====  ======  ========  ================

Against the sign-off
--------------------

The hand-off SPEF equals the sign-off's on all 29,689 nets at both corners, with no share apart in
total, ground or coupling capacitance or in resistance. Read back on the sign-off's timer, every
worst slack equals the sign-off's, and so does every end (11,220 setup and 11,194 hold ends in
func, 15,868 of each in shift, none unpaired). The last column gives the standard part's
read-back on the release 3.1 layout:

=====  ======  =====  =========  =========  ==========  =============
Mode   Corner  Check  Read-back  Sign-off   Difference  Standard part
=====  ======  =====  =========  =========  ==========  =============
func   SS      setup  +0.68      +0.68      0.00        +1.20
func   SS      hold   +20.88     +20.88     0.00        +15.62
func   FF      setup  +92.29     +92.29     0.00        +90.20
func   FF      hold   +1.99      +1.99      0.00        +1.79
shift  SS      setup  +1,200.31  +1,200.31  0.00        +1,095.94
shift  SS      hold   +16.51     +16.51     0.00        +20.38
shift  FF      setup  +1,339.60  +1,339.60  0.00        +1,287.27
shift  FF      hold   +8.33      +8.33      0.00        +7.03
=====  ======  =====  =========  =========  ==========  =============

The worst func setup end at SS is fill_tdata[2] to ``u_fill_port.entry_0[2]``, and the worst func
hold end at FF is fill_tdata[236] to ``u_fill_port.entry_1[236]``.

The self-tests of the read-back failed on each of their doctored inputs, as they must (12 for the
layout, 6 for the timing views and 10 for the SPEF), and each ended with ``SELFTEST PASS: every
bad input fails``. The layout's self-test now holds the compact part's bad references: a north
pin and a south pin each moved one M5 track along its edge, the two lowest west pins swapped, a
reference pin that the built LEF lacks, and a reference 1 um wider. A reference with one VSS strap
missing passed, as the compact part's rules allow::

   handoff layout: FAIL  LEF signal pins against the reference: 1 differences: west pin 1 from the bottom is kern_tdata[0], the reference's is kern_tdata[1]
   HANDOFF LAYOUT FAIL (bad input: the reference's two lowest west pins kern_tdata[0] and kern_tdata[1] swapped)
   HANDOFF LAYOUT PASS (allowed difference: a VSS strap missing from the reference)

Standard part's views
---------------------

The standard part's views in the main build folder were older than the release 3.1 layout, and
their netlist held 26,097 instances against that layout's 26,057. They were therefore written
again from the release 3.1 layout (final DEF fdf8fda6, copied with its database, netlist, GDS and
chain listing into ``build/flow``) and read back against its sign-off of run signoff13, with the
layout's files kept as they were::

    make -o build/flow/final.def -o build/flow/final.odb -o build/flow/final.gds -o build/flow/final.v handoff handoff-check NUM_THREADS=4

The read-back passed with the figures of run handoff8, the exact comparison with release 1.1's
LEF included (26,057 instances, 250 cells below the top of the GDS, the same worst slacks and
port timing differences), and its self-tests failed on every bad input (10 for the layout, 6 for
the timing views and 10 for the SPEF).

Two parts in one session
------------------------

``make two-parts`` read both parts' LEF and func Liberty in one session of the layout tool and
merged both GDS::

   two parts: pass  macros: block macros ['frc_sampler', 'frc_sampler_compact'], expected ['frc_sampler', 'frc_sampler_compact']
   two parts: pass  Liberty libraries: ['frc_sampler_FF', 'frc_sampler_SS', 'frc_sampler_compact_FF', 'frc_sampler_compact_SS']
   two parts: pass  shared subcells: 222 shared, 0 with other content
   two parts: pass  merged top cells: ['frc_sampler', 'frc_sampler_compact'] in 494 cells
   two parts: pass  outline of frc_sampler_compact: ['(0,0;1135728,628560)'] on 235/0, LEF SIZE 283.932 by 157.14 um, drawing within (0,0;1135728,628560)
   TWO PARTS PASS

Each Liberty file names one cell with 641 pins, the same as its LEF's signal pins, and both SRAM
abstracts are identical in the two parts. ``make two-parts-selftest`` passed the renamed copy and
failed the standard views twice, a wrong LEF size, another SRAM abstract and a missing FF Liberty.

Integration figures
-------------------

``make integration-figures PART=compact`` wrote ``doc/integration_figures_compact.rst`` from the
compact layout, its sign-off (run ``signoff14``), the hand-off netlist and the read-back::

   integration figures: reading build/compact/signoff/frc_sampler_compact/timing/shift/FF/sta.tsv
   integration figures: 0 of 216 spare and tie cells in use in final.def, 0 listed
   integration figures: wrote doc/integration_figures_compact.rst

When a sign-off run names its DEF by another path, as the first read-back's did, the figures find
the sign-off's DEF by its file name and still compare its digest. Given the standard part's
sign-off with the compact DEF, the figures stopped with ``the sign-off report in
build/signoff/frc_sampler was made on another final DEF``.

``make integration-figures`` then wrote the standard part's figures again from the release 3.1
layout and its rebuilt views. The file changed only by the new pitch column of the pin table, and
``make docs`` rendered every document, the compact figures included, without a warning.

Not checked
-----------

The layout tool's sessions that write the compact part's models, which drop the SDC's driving
cell, gave a worst hold of -0.2 ps in func at FF and -11.1 ps in shift at SS, against +0.7 and
+20.7 ps for the standard part. These session figures are not checked, and their paths were not
traced. The compact part's own checks and its power run are recorded with its sign-off (run
``signoff14``).
