Hand-off views of release 2.0
=============================

Cause of G1
-----------

On the release 1.1 layout the end at channel_data[92] of bank pair 2 moved by -41.3 ps (setup, SS)
and +33.7 ps (hold) when the block was timed on the hand-off SPEF instead of the sign-off's. Its
path runs from u_tile_loader.wr_data[92] through rebuffer987 and rebuffer988 to the D pin, and the
last net, net988, is one 41.76 um M2 wire with one V1 via. Both extractions read that net as
follows (1.1 hand-off SPEF from the layout tool's extractor, sign-off SPEF from OpenROAD's, both
with the kit's rcx_patterns.rules, model 0):

=====================  ==================  ==================
net988                 Sign-off            Hand-off (1.1)
=====================  ==================  ==================
M2 resistance          1241.3 ohm          1239.8 ohm
V1 resistance          17.2 ohm            17.16 ohm
Ground capacitance     3.585 fF            5.031 fF
Coupling to net1043    1.614 fF            1.845 fF
Total capacitance      5.199 fF            6.877 fF
=====================  ==================  ==================

Resistance agrees and capacitance does not: the layout tool's extractor prices the M4 that runs
above the wire over its whole length, where the sign-off's takes the nearest layers. Two more nets
of the path were heavier as well (4.77 against 3.50 fF and 18.5 against 16.6 fF), and the three
stages came out 5.8, 11.3 and 16.7 ps slower, with the capture clock 7.1 ps earlier. Over the
whole design that SPEF held 8% more capacitance. The layout tool's timer on the sign-off's own
SPEF read the same path within 0.1 ps of the sign-off, so the timers were not the cause. No
setting of that extractor that was tried brought every net close.

Fix
---

``flow/handoff_extract.tcl`` writes the hand-off SPEF with OpenROAD's extractor from the final
DEF, with the sign-off's rules and model and the kit's via resistances. The read-back now wants
every net's resistance, ground, coupling and total capacitance equal to the sign-off's within a
share of 1e-4 (both come from one extractor with one setting, so only print rounding may differ),
and every end's slack within a fixed 5 ps of the sign-off's, in both modes at SS and FF. The 5 ps
is a budget for the two timers' arithmetic alone, set under the 8 ps hold uncertainty. On the 1.1
layout the old 1.1 SPEF fails it at 3,493 func setup ends at SS (worst -41.33 ps).

Release 2.0
-----------

``make handoff`` and ``make handoff-check`` on the signoff9 layout (DEF 4fca67a1) passed, and
every self-test failed each of its bad inputs:

* LEF and GDS: every port once on its edge and layer, the supply pins on M9, the outline equal to
  the die, and the LEF equal to release 1.1's reference (``tests/handoff/``) in outline, every
  signal pin and every supply pin.
* SPEF: 27,585 nets at SS and at FF, none differing from the sign-off's. The worst slack of each
  mode and corner within 1.37 ps of the sign-off's, and the ends paired one by one within
  -1.40 to +3.56 ps of it (97,962 end checks over both modes, both corners, setup and hold).
* Timing models: func 2,272 and shift 2,476 port timings a corner, within 1.22 ps (func SS),
  0.48 ps (func FF), 1.24 ps (shift SS) and 0.53 ps (shift FF) of the block, tolerance 2 ps. The
  shift models carry the scan_in, scan_out and scan_en arcs at the 5 ns shift period, each corner
  written in a session of its own from the shift constraints without set_driving_cell.

The generated integration figures (``doc/integration_figures.rst``) come from this read-back and
the signoff9 report.
