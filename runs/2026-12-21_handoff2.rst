Hand-off SPEF against the sign-off timing
=========================================

The hand-off SPEF had been read back for coverage only, and its timing had never been set
against the sign-off's own extraction. ``make handoff-check`` now times the hand-off netlist
with the hand-off SPEF of each corner, the kit's Liberty of that corner and the SRAMs' views,
in both modes, and compares the worst setup and hold slack with the figures of the sign-off
report (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in ``report.json``).
The session is ``flow/handoff_spef.tcl`` and the comparison is ``scripts/handoff_spef.py``.
The check refuses a sign-off report whose inputs do not include the DEF and the mode
constraints that it is given, because figures of another layout can pass the tolerance by
chance.

Result on the 1.0 views
-----------------------

The views in ``build/handoff`` were compared with the release sign-off of the same layout
(``build/rel_build/signoff/frc_sampler``, DEF sha256 ``59131ce7``)::

   make -o build/flow/final.def -o build/handoff/frc_sampler.gds -o build/handoff/frc_sampler.lef \
       -o build/handoff/frc_sampler.v -o build/handoff/frc_sampler_SS.lib -o build/handoff/frc_sampler_FF.lib \
       -o build/handoff/frc_sampler_SS.spef -o build/handoff/frc_sampler_FF.spef \
       -o build/handoff/frc_sampler.func.sdc -o build/handoff/frc_sampler.shift.sdc handoff-check \
       HANDOFF_CHECK=build/h_spef/check HANDOFF_SIGNOFF=build/rel_build/signoff/frc_sampler

The ``-o`` options keep make from writing the views again, since ``build/flow/final.odb`` is
newer than them.

All figures are in ps.

=====  ======  =====  =========  ========  ==========  =========
Mode   Corner  Check  Read-back  Sign-off  Difference  Tolerance
=====  ======  =====  =========  ========  ==========  =========
func   SS      setup      17.95     18.98       -1.03         42
func   SS      hold       30.47     29.22        1.26         34
func   FF      setup     160.14    160.12        0.03         18
func   FF      hold       10.06      5.77        4.29         16
shift  SS      setup    2865.78   2883.80      -18.02         42
shift  SS      hold       30.47     29.22        1.26         34
shift  FF      setup    3194.64   3203.23       -8.59         18
shift  FF      hold       10.06      5.77        4.29         16
=====  ======  =====  =========  ========  ==========  =========

``HANDOFF SPEF PASS``, and the self-test ended with ``SELFTEST PASS: every bad input fails``.
Its five bad inputs failed as follows.

* Every capacitance of the SS SPEF 1.5 times failed at shift SS setup, -158.37 ps.
* The FF SPEF cut off halfway stopped the FF sessions (``STA-1670 ... syntax error at the end
  of the file``), and the four FF rows failed with no read-back figure.
* The sign-off's func SS setup slack 50 ps higher failed at -51.03 ps.
* The sign-off's func FF hold slack left out failed with no sign-off figure.
* A sign-off report of another layout failed on its inputs.

The whole ``make handoff-check`` took 74 s on 4 threads, of which the new check and its
self-test take about 30 s.

The default ``HANDOFF_SIGNOFF``, ``build/signoff/frc_sampler``, is the sign-off of an earlier
layout (DEF sha256 ``07eb2f85``, 123109 components against 124340 in the release DEF), so
``make handoff-check`` fails there until the sign-off is run again on ``build/flow/final.def``.
Against that report the shift SS setup differs by -40.84 ps, just inside its tolerance, and only
the inputs test stops it.

Timing the ports as the sign-off does
-------------------------------------

Both timers read the same netlist, constraints, derates (5% on cells and nets, 10% on the SRAMs)
and uncertainty (28 ps setup, 8 ps hold), so these cancel, except at the outputs. Their port
budgets count from a reference pin. The sign-off's timer takes that pin's clock arrival on the
side of the check, late for setup and early for hold, with no reconvergence credit. The layout
tool takes the opposite side and adds the credit. Timed on the sign-off's own SPEF, the output
ends came out 9.5 to 39.9 ps below the sign-off's, and shift SS setup, whose worst path ends at
``scan_out[11]``, was 39.6 ps low. The session therefore holds back every output delay with a
reference pin and sets it on the clock alone, less the pin's arrival on the side of the check.
After that, every one of the 10,179 to 10,188 setup and 10,156 to 10,188 hold ends of each mode
and corner came within -0.95 to +3.24 ps of the sign-off's slack on the sign-off's SPEF.

Derivation of the tolerance
---------------------------

Both SPEF files come from the same rules file (``rcx_patterns.rules``) with different extraction
engines. Summed over all nets, the hand-off file has 8.4% more capacitance (40.47 against
37.34 pF), of which 44% more to ground (28.37 against 19.72 pF) and 31% less in couplings
(12.10 against 17.62 pF). Each net ranges from 0.73 to 2.93 times the sign-off's (median 1.13).
Resistance is 1.5% lower in total (9.27 against 9.41 Mohm). Both timers count couplings as
ground with factor 1, so only each net's total and its spread along the net matter. The hand-off
file also names 31 unloaded input nets that the sign-off's leaves out.

The effect was measured end by end. The read-back on the hand-off SPEF was compared with the
slack of every end in the sign-off's ``timing/MODE/CORNER/sta.tsv``.

======  =====  =======================  ===================  =========
Corner  Check  Every end (ps)           Within 50 ps of the  Tolerance
                                        worst (ps)
======  =====  =======================  ===================  =========
SS      setup  -41.33 to +14.66         -18.02 to +4.29      42
SS      hold   -11.04 to +33.74         -11.04 to +9.89      34
FF      setup  -17.53 to +8.25          -8.59 to +3.26       18
FF      hold   -7.85 to +15.58          -6.22 to +14.57      16
======  =====  =======================  ===================  =========

The largest moves are at the channel registers of bank pair 2 (``channel_data[92]``,
``[35]`` and ``[5]``), which are 40 ps later on the hand-off SPEF for setup and 34 ps later for
hold, and have 479 to 523 ps of setup slack. The worst slack of a set of ends cannot move
further than the end that moves most, so the tolerance of each check and corner is the largest
move over every end, rounded up to the whole ps. It holds wherever the worst path lies, also
after an ECO moves it. The timer's own residue of 3.24 ps is part of these moves.

A uniform scale of the hand-off capacitances by 1.25 gave -88.7 ps at shift SS setup and
-40.9 ps at shift FF setup, and by 1.5 gave -158.4 ps, so either fails. The func figures are far
less sensitive (-6.0 and -19.8 ps at func SS setup), because their worst paths carry little
wire. The shift check is the one that guards the SPEF.

Open points
-----------

* The comparison of worst slack is weak for a SPEF. On the hand-off SPEF single ends move by up
  to 41 ps at SS against the sign-off, although the worst figures agree within 18 ps. A chip
  that times the block with the hand-off SPEF sees those paths differently from the sign-off.
  Writing the hand-off SPEF with the sign-off's extraction would close the gap. An
  end-by-end comparison against ``sta.tsv`` would be the sharper check.
* The TT corner is not compared, because the hand-off has no TT SPEF.
* The sign-off reads its own copy of the SEQ libraries, without some ``when`` conditions. The
  read-back uses the kit's files. No end moved by more than 3.24 ps on the same SPEF, so this
  was not looked into further.
* The reference pins are chosen again in the read-back by the same SDC helper and may differ
  from the sign-off's (``nearest`` in ``sta.tsv``). The residue above includes this.
