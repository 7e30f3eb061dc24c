Third whole sign-off
====================

The third whole run was made on the layout whose ECO keeps 10 ps of setup margin and hangs the SRAM
clocks again on extracted wires, in two rounds. The verdict was SIGNOFF FAIL with 24 checks passed.
The exceptions check passed, the scan_out false path having been taken out of the functional
constraints. Every check of the layout passed but one item of ``slack``::

    fail hold/func/FF: -2e-05 ns (at least 0), g_bank_pair[2].u_bank_pair.channel_data[44]$_DFF_P_/QN
        to g_bank_pair[2].u_bank_pair.u_frame_b.u_macro/wd_in[44]; 1 of 10056 endpoints miss

The flow's own extraction had this end at 5 ps or more. The path showed the SRAM clocked after its
register at FF, which the record of the third ECO explains and fixes.

======================  ===============  ===============
Figure                  Second run       Third run
======================  ===============  ===============
Setup WNS, func SS      +4.1 ps          +19.1 ps
Hold WNS, worst         +1.4 ps          -0.02 ps (func FF)
Cell area               3,646 um2        3,663 um2
Power                   49.9 mW          49.9 mW
DRC markers judged      0                0
======================  ===============  ===============

Still failing besides slack: ``coverage``, ``mutants`` and ``goals`` (the bench's) and ``record`` (no
row in runs/signoff.csv). The own checks that ran after the sign-off found the flow's sources changed
(the new SRAM clock buffers, and new RTL and constraints from other owners) and checked the rebuilt
layout, not this one: four-state, SLVT, clock tree and macro power passed, and scan shift failed at its
netlist trace at the scan_out gates, as in the second run.
