Fourth whole sign-off
=====================

The fourth whole run was made on the layout with two buffers on each SRAM clock (see the third ECO
record), with ``--record``, so runs/signoff.csv now holds its figures. The verdict was SIGNOFF FAIL with
27 checks passed and one failed. The bench, coverage, mutants and goals passed in this run, with the
bench's new runs. The project's own checks all passed, the scan shift check included.

The one failure was ``electrical``::

    fail slew/func/SS: 9 pins over; worst rebuffer24/A 0.342 ns (at most 0.32)

The nine pins are the loads of an INVx1 deep in the buffer tree of scan_en. In func, scan_en is held at 0
by case analysis, and the repairs leave the nets of such ports alone, so the tree keeps the buffers that
the stitch stage gave it. The second and third runs had passed with the same tree by a few ps.

Fix: the ECO's slew repair lifts the case analysis on scan_en and scan_mode and reads the constraints
again afterwards. It resized that INVx1, and ``--only slack,electrical`` on the fixed layout passed with
setup at +11.4 ps and hold at +2.1 ps.

======================  ===============  ===============
Figure                  Third run        Fourth run
======================  ===============  ===============
Setup WNS, func SS      +19.1 ps         +13.2 ps
Hold WNS, worst         -0.02 ps         +2.1 ps (shift FF)
Slew over the limit     0                9 pins
Cell area               3,663 um2        3,544 um2
Placed cells            not kept         23,336
Power                   49.9 mW          49.7 mW
IR drop                 1.39%            1.61% (11.3 mV)
Clock skew              not kept         34.3 ps
======================  ===============  ===============
