Hand-off views of release 3.1
=============================

The hand-off views of the release 3.1 layout (commit 06d3bd2, final DEF fdf8fda6) were written
and read back against the block, its sign-off of run signoff13 and release 1.1's reference LEF::

    make handoff handoff-check NUM_THREADS=2

The target ran for 13 min 40 s and ended with ``make: hand-off check passed``.

Views
-----

The LEF and the GDS keep the outline of 283.932 by 179.010 um and the 641 signal pins of release
1.1's reference, each the same in name, direction, use, layer and shape (north 262, south 136,
east 45, west 198). Both supply pins have 26 shapes on M9, 52 in all, as in the reference. The
GDS holds the eight SRAM abstracts where the DEF places them and 250 cells below the top, none of
them empty.

The timing views link all 26,057 instances, the same count as the logic components of the final
DEF. The SPEF leaves out no loaded net (434 drivers have no load), and the 16 chains traced in
the netlist (135 to 298 flops) equal the flow's listing. Every model's port timings lie within
the 2 ps tolerance of the block's:

=====  ======  ========  ================
Mode   Corner  Compared  Worst difference
=====  ======  ========  ================
func   SS      2,272     1.50 ps
func   FF      2,272     0.63 ps
shift  SS      2,476     1.54 ps
shift  FF      2,476     0.64 ps
=====  ======  ========  ================

Against the sign-off
--------------------

The hand-off SPEF equals the sign-off's on all 30,023 nets at both corners, with no share apart
in total, ground or coupling capacitance or in resistance. Read back on the sign-off's timer,
every worst slack equals the sign-off's, and so does every end (11,220 setup and 11,194 hold ends
in func, 15,868 of each in shift, none unpaired):

=====  ======  =====  =========  =========  ==========  =================
Mode   Corner  Check  Read-back  Sign-off   Difference  Release 3.0 views
=====  ======  =====  =========  =========  ==========  =================
func   SS      setup  +1.20      +1.20      0.00        -21.99
func   SS      hold   +15.62     +15.62     0.00        +23.71
func   FF      setup  +90.20     +90.20     0.00        +82.17
func   FF      hold   +1.79      +1.79      0.00        +1.62
shift  SS      setup  +1,095.94  +1,095.94  0.00        +1,575.04
shift  SS      hold   +20.38     +20.38     0.00        +23.71
shift  FF      setup  +1,287.27  +1,287.27  0.00        +1,776.42
shift  FF      hold   +7.03      +7.03      0.00        +1.62
=====  ======  =====  =========  =========  ==========  =================

The worst func setup end at SS is now fill_tvalid to ``u_fill_port.valid[1]``, which passes, and
the fill inputs' setup miss that the release 3.0 views carried is gone. Shift setup is lower
because the tester's window now strobes the outputs earlier (run shift_window). The worst func
hold end at FF is fill_tdata[4] to its entry_1 register.

The self-tests of the read-back failed on each of their doctored inputs, as they must (10 for the
layout, 6 for the timing views and 10 for the SPEF), and each ended with ``SELFTEST PASS: every
bad input fails``.

Integration figures
-------------------

``make integration-figures`` then wrote ``doc/integration_figures.rst`` from this layout, its
sign-off, the hand-off netlist and the read-back, in place of release 2.2's figures::

   integration figures: sign-off verdict PASS on this DEF
   integration figures: 0 of 228 spare and tie cells in use in final.def, 0 listed
   integration figures: wrote doc/integration_figures.rst

The integration notes now name release 3.1's layout and run as the source of the figures, and
``make docs`` rendered every document without a warning. With the SDC's driving cell the models
see a clock pin up to 2.7 ps later than the block does, against 0.1 ps on release 2.2's views.

The views of releases 3.0 and 2.2 were not built again. Apart from the sentences that name the
source of the figures and the spares in use, the integration notes still describe release 3.0 and
its swap for release 2.2.
