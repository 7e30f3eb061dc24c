Hand-off views of release 3.0
=============================

The hand-off views of the release 3.0 layout (signoff12, final DEF cb3a7428) were written and
read back against the block, its sign-off and release 1.1's reference LEF::

    make handoff handoff-check NUM_THREADS=2

The target ended with ``make: hand-off check passed``.

The LEF and the GDS keep release 2.2's outline (283.932 by 179.010 um) and its 641 signal pins,
each the same as in the reference LEF in name, direction, use, layer and shape (north 262, south
136, east 45, west 198), with 26 supply shapes a rail on M9. The timing views link all 26,097
instances, the SPEF leaves out no loaded net, and the 16 chains traced in the netlist equal the
flow's listing.

Read back on the sign-off's timer, every worst slack equals the sign-off's:

=====  ======  =====  =========  ========  ==========
Mode   Corner  Check  Read-back  Sign-off  Difference
=====  ======  =====  =========  ========  ==========
func   SS      setup  -21.99     -21.99    0.00
func   SS      hold   +23.71     +23.71    0.00
func   FF      setup  +82.17     +82.17    0.00
func   FF      hold   +1.62      +1.62     0.00
shift  SS      setup  +1,575.04  +1,575.04 0.00
shift  SS      hold   +23.71     +23.71    0.00
shift  FF      setup  +1,776.42  +1,776.42 0.00
shift  FF      hold   +1.62      +1.62     0.00
=====  ======  =====  =========  ========  ==========

The self-tests of the read-back failed on their doctored inputs, as they must. The timing views
carry the fill inputs' setup miss at SS, as the sign-off does. ``make integration-figures`` was
not run, so ``doc/integration_figures.rst`` still gives release 2.2's figures.
