DRC draws on the release 2.2 layout
===================================

The sign-off's DRC runs the deck on 105 of the die's 522 windows a draw and does not name them.
The change of release 2.2 rewires nets in the south band and along the east edge only, so four
more draws were taken on the changed layout's GDS beside the sign-off's own draw in
`signoff11 <2026-12-22_signoff11.rst>`_::

   signoff run signoff/frc_sampler_eco2.toml --only drc --seed N -j 2 --out build/drc22_seedN

====  ======================================  ==============
Seed  Result                                  Stock markers
====  ======================================  ==============
21    PASS, 3 of 3 items, 0 judged markers    31,817
22    PASS, 3 of 3 items, 0 judged markers    32,177
23    PASS, 3 of 3 items, 0 judged markers    31,261
24    PASS, 3 of 3 items, 0 judged markers    33,799
====  ======================================  ==============

Each draw took about 20 minutes, four at a time beside other runs. As for release 2.1, the report
gives the count of windows but not which, so the union of the five draws is not known, and the
windows that none read, whether or not they hold the new wires, are unchecked by the sign-off's
DRC. The router reported no violation on the changed nets (run
`eco2_patch <2026-12-22_eco2_patch.rst>`_).
