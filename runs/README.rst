Runs
====

Each row is a run of the layout flow that decided something. Timing figures are at the slow corner for
setup and at the worst corner for hold. Rows marked "flow" are the flow's own extraction, and rows marked
"sign-off" are the sign-off's. Overflow counts the gcell edges whose global routes exceed their tracks,
and DRC counts the router's violations and the deck's judged markers. Cell area leaves out the macros,
fill and decaps.

========================  =======================  ==========  =======  ==========  ========  =======  =========
Run                       Stage reached            Setup WNS   TNS      Hold WNS    Overflow  DRC      Cell area
========================  =======================  ==========  =======  ==========  ========  =======  =========
`place1`_ first           placement (estimate)     -58.2 ps    -512.6   n/a         n/a       n/a      n/a
`place1`_ second          placement (estimate)     -28.9 ps    -160.7   n/a         n/a       n/a      n/a
`place1`_ at 7eaa7ef      placement (estimate)     -6.5 ps     -21.3    n/a         n/a       n/a      3,059 um2
`cts1`_ first build       clock tree (estimate)    +7.2 ps     0        -76.4 ps    n/a       n/a      n/a
`cts1`_ as kept           clock tree (estimate)    +8.1 ps     0        +5.4 ps     n/a       n/a      n/a
`route1`_                 detailed route (flow)    +17.2 ps    0        +12.1 ps    0         0 / n/a  n/a
`eco1`_                   GDS (flow)               +27.7 ps    0        +0.7 ps     0         0 / n/a  3,686 um2
`signoff1`_               sign-off                 +37.5 ps    0        -64.8 ps    0         0 / 363  3,500 um2
`signoff2`_               sign-off                 +4.1 ps     0        +1.4 ps     0         0 / 0    3,646 um2
`eco2`_                   GDS (flow)               +15.5 ps    0        +5.1 ps     0         0 / n/a  n/a
`signoff3`_               sign-off                 +19.1 ps    0        -0.02 ps    0         0 / 0    3,663 um2
`eco3`_                   GDS (flow)               +10.8 ps    0        +5.3 ps     0         0 / n/a  n/a
`signoff4`_               sign-off                 +13.2 ps    0        +2.1 ps     0         0 / 0    3,544 um2
`signoff5`_               sign-off, PASS           +11.4 ps    0        +2.1 ps     0         0 / 0    3,544 um2
`signoff6`_ clean clone   sign-off, PASS           +11.4 ps    0        +2.1 ps     0         0 / 0    3,544 um2
`util1`_ 47% floorplan    global route (stop)      +23.0 ps    0        +1.3 ps     4         n/a      n/a
`util2`_ 47% floorplan    sign-off (shift hold)    +14.9 ps    0        -10.8 ps    0         n/a      n/a
`util3`_ 47% floorplan    sign-off slack only      +7.9 ps     0        +7.0 ps     0         n/a      n/a
`signoff7`_ 47% outline   sign-off, PASS           +19.0 ps    0        +5.8 ps     0         0 / 0    3,490 um2
`release1`_ clean clone   release, PASS            +19.0 ps    0        +5.8 ps     0         0 / 0    3,490 um2
`signoff8`_ new build     sign-off, PASS           +19.0 ps    0        +5.8 ps     0         0 / 0    3,490 um2
`eco1_func`_ 1.1 ECO      sign-off, PASS           +18.4 ps    0        +5.8 ps     0         0 / 0    3,491 um2
`release2`_ 1.1 layout    release, PASS            +18.4 ps    0        +5.8 ps     0         0 / 0    3,491 um2
`gated1`_ first gated     sign-off, FAIL record    +9.5 ps     0        +6.1 ps     0         0 / 0    3,503 um2
`signoff9`_ 2.0 layout    sign-off, PASS           +2.1 ps     0        +5.1 ps     0         0 / 0    3,585 um2
`release3`_ clean clone   release, PASS            +2.1 ps     0        +5.1 ps     0         0 / 0    3,585 um2
`tree1`_ a 2.0 places     sign-off slack only      +24.8 ps    0        +6.9 ps     0         0 / n/a  3,477 um2
`tree1`_ b 2.0 places     sign-off slack only      +26.4 ps    0        +8.3 ps     0         0 / n/a  3,448 um2
`rebuild20`_ 2.0 commit   release, PASS            +2.1 ps     0        +5.1 ps     0         0 / 0    3,585 um2
`tree2`_ a with spares    sign-off slack only      +19.5 ps    0        +8.0 ps     0         0 / n/a  3,500 um2
`tree2`_ d 2.1 layout     sign-off slack only      +17.3 ps    0        +2.3 ps     0         0 / n/a  3,514 um2
`signoff10`_ 2.1 layout   sign-off, PASS           +17.3 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`release4`_ clean clone   release, PASS            +17.3 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`spares1`_ 252 spares     sign-off, 7 groups       +20.6 ps    0        +7.5 ps     0         0 / n/a  3,562 um2
`metal1`_ spare trial     sign-off, 4 groups       +18.4 ps    0        +8.0 ps     n/a       0 / n/a  3,500 um2
`eco2_patch`_ 2.2 patch   sign-off, 5 groups       +16.9 ps    0        +2.3 ps     n/a       0 / n/a  3,514 um2
`base22`_ 2.1 trial       sign-off, frozen only    +14.6 flow  0        +10.1 flow  n/a       0 / n/a  3,514 um2
`rebuild21`_ 2.1 commit   release, PASS            +17.3 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`signoff11`_ 2.2 layout   sign-off, PASS           +16.9 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`drc22`_ 2.2, 4 draws     DRC only, PASS           n/a         n/a      n/a         n/a       n/a / 0  3,514 um2
`release5`_ clean clone   release, PASS            +16.9 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`faults1`_ 10 faults      bench, faults, PASS      n/a         n/a      n/a         n/a       n/a      n/a
`rebuild22`_ 2.2 commit   release, PASS            +16.9 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`sram_lock`_ 833 ps       sign-off slack only      -70.9 ps    -12,250  +5.5 ps     0         0 / n/a  3,736 um2
`fill_branch`_ slices     detailed route (flow)    -1.1 ps     -2.1     -2.8 ps     0         0 / n/a  n/a
`closure3`_ 833 ps        ECO (flow), 14 runs      -22.9 ps    n/a      +4.0 ps     0         0 / n/a  n/a
`trial30`_ 3.0 trial      metal-only, frozen       -22.9 ps    n/a      +4.0 ps     0         n/a      n/a
`signoff12`_ 3.0 layout   sign-off, OPEN           -22.0 ps    -1,461   +1.6 ps     0         0 / 0    3,949 um2
`handoff7`_ 3.0 views     hand-off read-back       -22.0 ps    n/a      +1.6 ps     n/a       n/a      n/a
`release6`_ clean clone   release, FAIL            -22.0 ps    -1,461   +1.6 ps     0         0 / 0    3,949 um2
`clockcheck`_ 3.0 final   final stage report       -24.6 flow  -1,969   +5.0 flow   n/a       n/a      3,949 um2
`shift_window`_ tester    sign-off, 4 checks       -22.0 ps    -1,461   +1.6 ps     n/a       n/a      3,949 um2
`sram_taps`_ 3.0 route    sign-off, 3 groups       -31.4 ps    -1,675   +1.8 ps     0         0 / n/a  3,936 um2
`sram_taps`_ rebuild      sign-off, 3 groups       -20.3 ps    -1,406   +1.8 ps     0         0 / n/a  3,885 um2
`skew31`_ tree levels     ECO stage (flow)         +3.3 flow   0        +3.6 flow   0         0 / n/a  4,075 um2
`window31`_ 3.0 layout    fill window, 9 sessions  -22.0 ps    n/a      +1.6 ps     n/a       n/a      3,949 um2
`cells31`_ 1f             sign-off, 2 groups       +3.8 ps     0        +0.7 ps     0         n/a      n/a
`cells31`_ 1k             sign-off, 3 groups       +1.2 ps     0        +1.8 ps     0         n/a      4,049 um2
`signoff13`_ 3.1 layout   sign-off, PASS           +1.2 ps     0        +1.8 ps     0         0 / 0    4,049 um2
`rebuild22b`_ 2.2 commit  release, PASS            +16.9 ps    0        +2.3 ps     0         0 / 0    3,514 um2
`trial31`_ 3.1 trial      metal-only, 2 groups     +1.4 flow   0        +4.2 flow   n/a       0 / n/a  n/a
`handoff8`_ 3.1 views     hand-off read-back       +1.2 ps     n/a      +1.8 ps     n/a       n/a      n/a
`release7`_ clean clone   release, PASS            +1.2 ps     0        +1.8 ps     0         0 / 0    4,049 um2
`rtl_points`_ 3.1 points  RTL check, equivalence   n/a         n/a      n/a         n/a       n/a      n/a
`holds31`_ 3.1 layout     hold classes, 4 runs     n/a         n/a      +4.4 flow   n/a       n/a      4,049 um2
`compact_fp`_ placement   global route, probe      -10.7 ps    n/a      n/a         0         n/a      3,436 um2
`compact_attempts`_ c4    sign-off, 4 groups       +0.7 ps     0        +2.0 ps     0         n/a      4,002 um2
`signoff14`_ compact      sign-off, PASS           +0.7 ps     0        +2.0 ps     0         0 / 0    4,002 um2
`standard40`_ 3.1 DEFs    GDS, DEFs compared       n/a         n/a      n/a         0         n/a      4,049 um2
`handoff_compact`_ views  hand-off read-back       +0.7 ps     n/a      +2.0 ps     n/a       n/a      n/a
`trial_compact`_ trial    metal-only, 2 groups     +0.4 flow   0        +2.7 flow   n/a       0 / n/a  n/a
`release8`_ clean clones   release, PASS x2         +0.7 ps     0        +1.8 ps     0         0 / 0    4,002 um2
`model_hold`_ both parts  model sessions, 16 runs  n/a         n/a      -11.1 none  n/a       n/a      n/a
`release9`_ clean clone   release, PASS x2         +0.7 ps     0        +1.8 ps     0         0 / 0    4,002 um2
`rebuild40`_ 4.0 commit    release, PASS x2         +0.7 ps     0        +1.8 ps     0         0 / 0    4,002 um2
`reset_distance`_ first     sign-off, timing only    -0.9 ps     n/a      -2.4 ps     n/a       n/a      n/a
`reset_distance`_ kept      sign-off, timing only    +10.2 ps    0        +2.0 ps     n/a       n/a      n/a
`signoff15`_ standard       sign-off, PASS           +10.2 ps    0        +2.0 ps     0         0 / 0    4,026 um2
`signoff16`_ compact        sign-off, PASS           +1.3 ps     0        +1.7 ps     0         0 / 0    4,043 um2
`release10`_ clean clone    release, PASS x2         +1.3 ps     0        +1.7 ps     0         0 / 0    4,043 um2
`close1`_ first             sign-off, timing only    -0.1 ps     n/a      -2.1 ps     n/a       n/a      n/a
`close1`_ closed            sign-off, PASS           +1.1 ps     0        +2.4 ps     0         0 / 0    4,017 um2
`tree51`_ split std         sign-off, PASS           +1.4 ps     0        +4.0 ps     0         0 / 0    4,151 um2
`tree51`_ split cmp         sign-off, PASS           +2.1 ps     0        +3.3 ps     0         0 / 0    4,076 um2
`signoff17`_ standard       sign-off, PASS           +0.1 ps     0        +0.9 ps     0         0 / 0    4,043 um2
`signoff18`_ compact        sign-off, PASS           +9.2 ps     0        +2.6 ps     0         0 / 0    4,050 um2
`release11`_ clean clone    release, PASS x2         +0.1 ps     0        +0.9 ps     0         0 / 0    4,043 um2
========================  =======================  ==========  =======  ==========  ========  =======  =========

.. _place1: 2026-12-21_place1.rst
.. _cts1: 2026-12-21_cts1.rst
.. _route1: 2026-12-21_route1.rst
.. _eco1: 2026-12-21_eco1.rst
.. _signoff1: 2026-12-21_signoff1.rst
.. _signoff2: 2026-12-21_signoff2.rst
.. _eco2: 2026-12-21_eco2.rst
.. _signoff3: 2026-12-21_signoff3.rst
.. _eco3: 2026-12-21_eco3.rst
.. _signoff6: 2026-12-21_signoff6.rst
.. _util1: 2026-12-21_util1.rst
.. _util2: 2026-12-21_util2.rst
.. _util3: 2026-12-21_util3.rst
.. _signoff7: 2026-12-21_signoff7.rst
.. _release1: 2026-12-21_release1.rst
.. _handoff1: 2026-12-21_handoff1.rst
.. _signoff4: 2026-12-21_signoff4.rst
.. _signoff5: 2026-12-21_signoff5.rst
.. _signoff8: 2026-12-21_signoff8.rst
.. _eco1_func: 2026-12-21_eco1_func.rst
.. _release2: 2026-12-21_release2.rst
.. _v2_fail: 2026-12-21_v2_fail.rst
.. _handoff3: 2026-12-21_handoff3.rst
.. _handoff2: 2026-12-21_handoff2.rst
.. _latency1: 2026-12-21_latency1.rst
.. _fold: 2026-12-22_fold.rst
.. _gated1: 2026-12-22_gated1.rst
.. _signoff9: 2026-12-22_signoff9.rst
.. _power_plan: 2026-12-22_power_plan.rst
.. _power1: 2026-12-22_power1.rst
.. _power_plan21: 2026-12-22_power_plan21.rst
.. _power2: 2026-12-22_power2.rst
.. _rebuild11: 2026-12-22_rebuild11.rst
.. _limits_sim: 2026-12-22_limits_sim.rst
.. _handoff4: 2026-12-22_handoff4.rst
.. _release3: 2026-12-22_release3.rst
.. _trace: 2026-12-22_trace.rst
.. _tree1: 2026-12-22_tree1.rst
.. _rebuild20: 2026-12-22_rebuild20.rst
.. _tree2: 2026-12-22_tree2.rst
.. _power3: 2026-12-22_power3.rst
.. _signoff10: 2026-12-22_signoff10.rst
.. _handoff5: 2026-12-22_handoff5.rst
.. _drc21: 2026-12-22_drc21.rst
.. _release4: 2026-12-22_release4.rst
.. _spares1: 2026-12-22_spares1.rst
.. _metal1: 2026-12-22_metal1.rst
.. _bench22: 2026-12-22_bench22.rst
.. _sram_gates: 2026-12-22_sram_gates.rst
.. _rebuild21: 2026-12-22_rebuild21.rst
.. _base22: 2026-12-22_base22.rst
.. _checks22: 2026-12-22_checks22.rst
.. _signoff11: 2026-12-22_signoff11.rst
.. _handoff6: 2026-12-22_handoff6.rst
.. _release5: 2026-12-22_release5.rst
.. _drc22: 2026-12-22_drc22.rst
.. _eco2_patch: 2026-12-22_eco2_patch.rst
.. _faults1: 2026-12-22_faults1.rst
.. _rebuild22: 2026-12-22_rebuild22.rst
.. _closure3: 2026-12-22_closure3.rst
.. _trial30: 2026-12-22_trial30.rst
.. _signoff12: 2026-12-22_signoff12.rst
.. _handoff7: 2026-12-22_handoff7.rst
.. _release6: 2026-12-22_release6.rst
.. _sram_taps: 2026-12-22_sram_taps.rst
.. _sram_band: 2026-12-22_sram_band.rst
.. _sram_lock: 2026-12-22_sram_lock.rst
.. _fill_branch: 2026-12-22_fill_branch.rst
.. _clockcheck: 2026-12-22_clockcheck.rst
.. _shift_window: 2026-12-22_shift_window.rst
.. _window31: 2026-12-22_window31.rst
.. _cells31: 2026-12-22_cells31.rst
.. _signoff13: 2026-12-23_signoff13.rst
.. _rebuild22b: 2026-12-22_rebuild22b.rst
.. _trial31: 2026-12-23_trial31.rst
.. _handoff8: 2026-12-23_handoff8.rst
.. _release7: 2026-12-23_release7.rst
.. _skew31: 2026-12-22_skew31.rst
.. _rtl_points: 2026-12-23_rtl_points.rst
.. _holds31: 2026-12-23_holds31.rst
.. _compact_fp: 2026-12-23_compact_fp.rst
.. _compact_attempts: 2026-12-23_compact_attempts.rst
.. _signoff14: 2026-12-23_signoff14.rst
.. _standard40: 2026-12-23_standard40.rst
.. _handoff_compact: 2026-12-23_handoff_compact.rst
.. _trial_compact: 2026-12-23_trial_compact.rst
.. _release8: 2026-12-23_release8.rst
.. _model_hold: 2026-12-23_model_hold.rst
.. _release9: 2026-12-23_release9.rst
.. _rebuild40: 2026-12-23_rebuild40.rst
.. _reset_distance: 2026-12-23_reset_distance.rst
.. _signoff15: 2026-12-23_signoff15.rst
.. _signoff16: 2026-12-23_signoff16.rst
.. _release10: 2026-12-24_release10.rst
.. _kernel_hold: 2026-12-24_kernel_hold.rst
.. _close1: 2026-12-24_close1.rst
.. _tree51: 2026-12-24_tree51.rst
.. _signoff17: 2026-12-24_signoff17.rst
.. _signoff18: 2026-12-24_signoff18.rst
.. _release11: 2026-12-24_release11.rst

The release run of both configurations is `release2`_, whose 1.0 layout gave the figures of `release1`_.
The hand-off views and their read-back are recorded in `handoff1`_, and the comparison of the hand-off
parasitics with the sign-off's extraction in `handoff2`_, made end by end on the 1.0 and 1.1 views in
`handoff3`_. The latency trace from the bench's latency run
is in `latency1`_. The realign run of the release 1.1 bench on the release 1.0 RTL, which fails as it
should, is recorded in `v2_fail`_, and the ECO of release 1.1 with its bounds and sign-off in `eco1_func`_.

The fold of release 1.1 into the main line is recorded in `fold`_, and the rebuild and sign-off of release
1.1 from its commit in `rebuild11`_. The first layout with gated macro clocks, `gated1`_, failed only the
record check, whose figures were still those of release 1.0, and `signoff9`_ is the sign-off of the release
2.0 layout, which `release3`_ rebuilt and signed off with the release bars from a fresh clone.
`rebuild20`_ rebuilt release 2.0 from its commit with ``make release-2.0``, to the same DEF, and `rebuild21`_ release 2.1 with ``make release-2.1``. The base of release 2.2, its check and the 2.1 trial patch on it are in `base22`_. The bounds
of the power run were fixed in `power_plan`_ before any 2.0 layout was measured, and `power1`_ measures
releases 1.1 and 2.0 by that run. The power bounds of release 2.1, derived from the cells of 2.0 counted
by class, are in `power_plan21`_, and `power2`_ gives the power run's own split of 2.0 by class with the
self-tests of its checks. The limits run of the bench under the project's
simulator is recorded in `limits_sim`_, and the cause of the hand-off SPEF's moves (G1), its fix and the
hand-off views of release 2.0 in `handoff4`_. The first layout with spare cell islands, its checks and the
sensitivity of its SRAM clock taps to the island plan are recorded in `spares1`_. The first metal-only change, a
trial on a copy of the 2.1 layout that puts spares of one island to use and never ships, is recorded with
the frozen check of its sign-off configuration in `metal1`_. The own checks that take a list of the spares
a change used, and the power run of a changed layout, were tried on that trial in `checks22`_. The patch
of release 2.2, which puts 17 spares of four islands to use for the frame-done flag and the new ID, is
recorded with its timing, five sign-off groups and its equivalence job in `eco2_patch`_, and the whole
sign-off of the changed layout, with the record renewed, in `signoff11`_. The hand-off read-back on the
sign-off's timer, which closes the two ends that release 2.1 missed, is in `handoff6`_, and four more DRC draws on the changed layout in `drc22`_. `release5`_ rebuilt the release 2.2
commit from a fresh clone and signed it off with the release bars.

The loss of setup margin, insertion and hold buffers from release 1.1 to release 2.0 is traced in
`trace`_, with tree-stage probes on the 2.0 placement that show which change returns each share. The first
layouts of release 2.1 on that placement, with the new tree and hold repair, are in `tree1`_.

The sign-off's DRC reads a sample of the die's 10 um windows (114 of 570 on the first outline, 105 of 522 on the 47% outline), so a zero
there covers that sample only.

The layouts of release 2.1 with the spare islands are in `tree2`_, and `signoff10`_ signs off the
release layout with the record renewed. `power3`_ measures it by the power run against the bounds of
`power_plan21`_, `handoff5`_ builds and reads back its hand-off views, and `drc21`_ gives ten further
DRC draws on it. `release4`_ rebuilt the
release commit from a fresh clone and signed it off with the release bars.

The bench and model of release 2.2, with the repair of the limits run under the project's
simulator, are recorded in `bench22`_. Its ten hand-made faults of the frame-done flag are kept as
fault entries of the sign-off, each caught by the bench in both simulators, in `faults1`_. `rebuild22`_ rebuilt release 2.2 from its commit with ``make release-2.2``, to both released DEFs. Which
step moved the SRAM clock gates of the 2.1 layout away from their pins, and the first items of the
next new layout, are recorded in `sram_gates`_.
simulator, are recorded in `bench22`_. Which step moved the SRAM clock
gates of the 2.1 layout away from their pins, and the first items of the next new layout, are
recorded in `sram_gates`_. The first 1.2 GHz layout, with the gates locked through every repair and the
SRAM inputs repaired to their own hold margin, is recorded in `sram_lock`_. How far the fill entries' own clock
branches take the fill inputs' hold at FF, and why they stop short of the sign-off's port register
bound, is recorded in `fill_branch`_.

Release 3.0, the 1.2 GHz speed grade: the fill port's branches are in `fill_branch`_, the closure of
the layout on the fill inputs in `closure3`_, the trial metal-only change on the new layout in
`trial30`_, its sign-off with the record renewed in `signoff12`_, its hand-off views in `handoff7`_, and the release run of a fresh clone in `release6`_.

Release 3.1, the fill port at 833 ps: the fill input window measured on the release 3.0 layout and the
first attempt's budget are in `window31`_, the clock tree check by branch and its figures on the
release 3.0 layout in `clockcheck`_, and the tester's window in scan shift, judged on that layout with
the new shift constraints, in `shift_window`_. Why the SRAM clock taps of release 3.0 left A0, A1, B1
and Q0 outside their band, and the delay buffers at the tap that bring all eight into it, are recorded
in `sram_taps`_, and the band of advance that the sign-off timing of release 3.0 allows each SRAM is
derived in `sram_band`_. The buffer levels that the clock tree stage adds above the early leaves,
which bring the skew outside the port branches within 47 ps at every corner, are in `skew31`_. The
builds that closed the fill inputs with delay cells of least ratio, and aimed the port branches again
on extracted wires, are in `cells31`_. The sign-off of the release 3.1 layout with the record renewed
is in `signoff13`_, and the rebuild of release 2.2 for release 3.1 in `rebuild22b`_. The trial patch of release 3.0 on the release 3.1 layout, with the
frozen and equiv groups and the equivalence proof, is in `trial31`_, and the hand-off views of that
layout, their read-back and the integration figures in `handoff8`_. The release run of a fresh clone of
release 3.1's commit is in `release7`_. The compare points that the sign-off's RTL check of
release 3.1 leaves to random cycles, by register family against release 2.2's, and what the
project's equivalence proof covers of them, are in `rtl_points`_. The hold buffers of the release
3.1 layout are counted by class, and those between registers traced to the clock offsets at their
ends, in `holds31`_. The compact part's floorplan is judged at global route in
`compact_fp`_, its tree, routing and ECO attempts are in `compact_attempts`_, and its sign-off with
the record is `signoff14`_. The standard part's DEFs after the part switch are compared with
release 3.1's in `standard40`_. The compact part's hand-off views, their read-back against its sign-off and
release 1.1's LEF, the two-part read and its integration figures are in `handoff_compact`_, and
the trial metal-only change on its layout in `trial_compact`_. The release run of both parts
from clean checkouts of release 4.0 is `release8`_.

Release 5.0, the realignment after core resets: the two cases, the first layout's hold miss on the
fill pins and the timing of both kept layouts are in `reset_distance`_, and the sign-off of the
standard and the compact part with the record renewed in `signoff15`_ and `signoff16`_. The release run
of both parts from a clean checkout of release 5.0 is `release10`_.

Release 5.1, the kernel port's mend: the case and its testbench run are in `kernel_hold`_, the
first layout's miss at the fill inputs and the closing stage in `close1`_, the clock insertion
of the new layouts and the trials that brought it under its bound in `tree51`_, and the sign-off
of the standard and the compact part with the record renewed in `signoff17`_ and `signoff18`_.
The release run of both parts from a clean checkout of release 5.1 is `release11`_.
