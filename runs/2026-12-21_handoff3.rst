Hand-off SPEF compared end by end
=================================

The hand-off SPEF check, as recorded in "Hand-off SPEF against the sign-off timing", compared only
the worst setup and hold slack of each mode and corner with the sign-off report. On the 1.1 layout
its self-test no longer held: the SS SPEF with every capacitance 1.5 times passed, at -19.18 ps in
func SS setup and -28.87 ps in shift SS setup, both inside 42 ps. The 1.1 shift mode times
``scan_en``, and its worst setup path, ``scan_en`` to ``scan_out[14]``, carries little wire. On 1.0
the worst shift path was wire-heavy and moved -158.37 ps.

The session ``flow/handoff_spef.tcl`` now also writes the worst path of every timed end, one path an
end, for setup and for hold. ``scripts/handoff_spef.py`` pairs these ends by name and check with the
``slack`` rows of the sign-off's ``timing/MODE/CORNER/sta.tsv`` and fails an end whose slack differs
by more than the tolerance of its check and corner. A check and corner also fails when an end is
timed on one side only. The worst-slack comparison and the tolerances are unchanged. Every paired end
is listed with both figures and both start points in ``ends.tsv`` in the check's work folder.

The sign-off's timing tables
----------------------------

The sign-off's tables list every constrained end, once for setup and once for hold. In the 1.1 shift
SS table there are 14,299 rows of each, 14,200 register and macro pins and 99 output ports, and the
read-back finds the same 14,299 ends by name. The timer's own endpoint list is longer, 14,526 in shift
and 10,447 in func, because it also holds pins that have no check: 216 unloaded SRAM read-data
outputs, 9 (shift) or 19 (func) gate inputs, 31 unloaded input port bits in func, and two unloaded
full-adder outputs. Neither side gives these a slack. In func, 23 ends have a setup check and no hold
check, on both sides. The set of ends that may stay unpaired is therefore empty, and any unpaired end
fails.

Read-back of the 1.1 views
--------------------------

The 1.1 views in ``build/handoff_eco1`` were read back against the 1.1 sign-off
(``build/signoff/frc_sampler_eco1``, DEF sha256 ``d6711c39``), and the 1.0 views in
``build/handoff`` against the 1.0 sign-off (``build/signoff/frc_sampler``, DEF sha256 ``59131ce7``)::

   make handoff-check-eco1
   make -o build/flow/final.def -o build/handoff/frc_sampler.gds -o build/handoff/frc_sampler.lef \
       -o build/handoff/frc_sampler.v -o build/handoff/frc_sampler_SS.lib -o build/handoff/frc_sampler_FF.lib \
       -o build/handoff/frc_sampler_SS.spef -o build/handoff/frc_sampler_FF.spef \
       -o build/handoff/frc_sampler.func.sdc -o build/handoff/frc_sampler.shift.sdc handoff-check

The ``-o`` options keep make from writing the 1.0 views again. The 1.1 call rebuilt nothing, and its
log begins with the hand-off check. Both ended with ``make: hand-off check passed``, and each of the
three self-tests ended with ``SELFTEST PASS: every bad input fails``.

=================================  ============================  ============================
Check                              1.0 views                     1.1 views
=================================  ============================  ============================
LEF and GDS outline                283.932 by 179.01 um          283.932 by 179.01 um
Signal pins in LEF and GDS         641, each on its edge         641, each on its edge
Supply pins                        26 VDD and 26 VSS on M9       26 VDD and 26 VSS on M9
SRAMs in the GDS                   8, as placed in the DEF       8, as placed in the DEF
Cells below the GDS top            250, none empty               249, none empty
Netlist instances                  22,737, equal to the DEF      22,745, equal to the DEF
SPEF                               no loaded net left out        no loaded net left out
Scan chains in the netlist         16, equal to the listing      16, equal to the listing
Model input pin capacitance        538, within 0.0001 fF         538, within 0.0001 fF
Model port timings, SS / FF        worst 1.39 / 0.58 ps          worst 1.39 / 0.58 ps
=================================  ============================  ============================

The worst slacks on the 1.1 hand-off SPEF, in ps:

=====  ======  =====  =========  ========  ==========  =========
Mode   Corner  Check  Read-back  Sign-off  Difference  Tolerance
=====  ======  =====  =========  ========  ==========  =========
func   SS      setup      17.95     18.42       -0.47         42
func   SS      hold       30.47     29.22        1.26         34
func   FF      setup     160.14    160.12        0.03         18
func   FF      hold       10.06      5.77        4.29         16
shift  SS      setup    1629.35   1629.92       -0.57         42
shift  SS      hold       30.47     29.22        1.26         34
shift  FF      setup    1804.84   1805.54       -0.69         18
shift  FF      hold       10.06      5.77        4.29         16
=====  ======  =====  =========  ========  ==========  =========

The 1.0 figures came out as in the earlier record.

Every end on both layouts
-------------------------

Each move is the read-back's slack less the sign-off's, in ps. No end was left unpaired on either
side in any row.

=====  ======  =====  ===========  ===================  ===========  ===================  =========
Mode   Corner  Check  Ends, 1.0    Moves, 1.0           Ends, 1.1    Moves, 1.1           Tolerance
=====  ======  =====  ===========  ===================  ===========  ===================  =========
func   SS      setup       10,179  -41.33 to +14.65          10,179  -41.33 to +14.65            42
func   SS      hold        10,156  -9.29 to +33.74           10,156  -9.11 to +33.74             34
func   FF      setup       10,179  -17.53 to +8.25           10,179  -17.53 to +8.25             18
func   FF      hold        10,156  -7.85 to +15.58           10,156  -7.85 to +15.58             16
shift  SS      setup       10,188  -41.33 to +12.23          14,299  -41.33 to +14.88            42
shift  SS      hold        10,188  -11.04 to +33.74          14,299  -9.11 to +33.74             34
shift  FF      setup       10,188  -17.53 to +8.25           14,299  -17.53 to +8.25             18
shift  FF      hold        10,188  -7.85 to +15.58           14,299  -7.85 to +15.58             16
=====  ======  =====  ===========  ===================  ===========  ===================  =========

The largest moves lie at the same channel registers on both layouts, ``channel_data[92]`` of bank
pair 2 for setup and for SS hold, and ``channel_data[35]`` of bank pair 2 for FF hold, and they move
by the same amount on both. The 4,111 scan enable pins (``SE``) that 1.1 times in shift moved -18.38
to +4.46 ps in setup and -2.28 to +18.87 ps in hold at SS, and -10.29 to +2.16 ps and -0.77 to
+10.47 ps at FF. No 1.1 end moves further than the largest 1.0 move of its check and corner, so the
tolerances stand as derived.

Bad inputs
----------

The self-test first checks that an unaltered copy of the sign-off report and its tables passes. The
first five bad inputs are those of the earlier record, unchanged, and the last three alter the
sign-off's tables.

================================================  ==================================  ========================================
Bad input                                         1.0 layout                          1.1 layout
================================================  ==================================  ========================================
Every capacitance of the SS SPEF 1.5 times        worst shift SS setup -158.37, and   worst slacks within tolerance, but
                                                  2,021 func SS setup ends beyond     6,008 shift SS setup ends beyond
                                                  42 ps, down to -172.98              42 ps, down to -200.67
The FF SPEF cut off halfway                       FF sessions stop, no read-back      FF sessions stop, no read-back
The func SS setup figure 50 ps higher             -51.03                              -50.47
The func FF hold figure left out                  no sign-off figure                  no sign-off figure
A report of another layout                        fails on its inputs                 fails on its inputs
One end's func SS setup slack 50 ps higher        -50.00 at ``u_fill_port.ready`` SI  -50.00 at ``u_fill_port.entry_0[169]`` D
The func FF hold row of ``axil_arready`` removed  1 end without a sign-off figure     1 end without a sign-off figure
A func FF hold row for an end the netlist lacks   1 end without a read-back figure    1 end without a read-back figure
================================================  ==================================  ========================================

Every bad input failed on both layouts. The altered end is the one of func SS setup whose slack
moves least, so that 50 ps takes it past the tolerance. On the 1.1 layout, the 1.5 times SPEF also
moved 2,019 func SS setup ends and 3,742 shift SS hold ends beyond their tolerance. Its largest
shift move is at the ``scan_en`` pins of the sequencer's head registers
(``u_sequencer.head_frame_q[0]``, 2155.19 against 2355.86 ps).

Smaller scales were tried once on the 1.1 layout, outside the self-test. With every SS capacitance
1.1 times, no worst slack moved by more than 6.64 ps, but 33 func SS setup ends and 116 shift SS
setup ends moved beyond 42 ps (down to -66.74 ps). With 1.25 times, 3,275 shift SS setup ends did
(down to -111.36 ps). Both failed.

Run time
--------

On 4 threads, ``make handoff-check`` took 72 s and ``make handoff-check-eco1`` 65 s, alongside other
jobs on the machine. Of these the SPEF check took 8 s and its self-test 24 to 25 s. In a trial
session on the 1.1 shift SS, finding and writing the paths of the 14,299 ends took about 0.1 s for
each check. The earlier record gives 74 s for the whole 1.0 check before this change.

Not checked
-----------

* The tolerances are the largest 1.0 move, rounded up, and the largest moves are close to them: 0.67
  ps is left in SS setup, 0.26 ps in SS hold, 0.47 ps in FF setup and 0.42 ps in FF hold. An ECO
  that lengthens the wires of those channel registers can fail the check without a faulty SPEF. The
  tolerances must then be derived again, and the gap between the two extractions closed as the
  earlier record proposes.
* The start points are listed but not compared. In the 1.1 shift SS the read-back's start differs
  from the sign-off's at 55 setup and 117 hold ends. This was not looked into.
* The TT corner is not compared, because the hand-off has no TT SPEF.
* Only one path is taken at each end, so a path that is not the worst at its end is not compared.
