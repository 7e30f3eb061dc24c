Power run of releases 1.1 and 2.0
=================================

Both layouts measured by one method, the project's gate-level power run (``make power-run``), with
the bounds that ``2026-12-22_power_plan.rst`` fixed before any 2.0 layout was measured. The 1.1
layout is build/eco1 of release 1.1 (DEF d6711c39…, the DEF that ``make release-1.1`` rebuilt from
commit f3a5529), measured in the mode without gating checks::

    make power-run POWER_LAYOUT=build/eco1 POWER_MODE=measure POWER_OUT=build/power_11
    POWER RUN MEASURED (gating not judged; 16 macro windows would fail its checks)

The 2.0 layout is build/flow of signoff9 (DEF 4fca67a1…), judged, with the 1.1 run as reference::

    make power-run POWER_REFERENCE=build/power_11/power_run.json POWER_OUT=build/power_20
    workload total: 41.595 mW in build/power_11/power_run.json, 32.221 mW here, saving 9.375 mW (at least 8.0 mW)
    idle total: 25.947 mW in build/power_11/power_run.json, 3.355 mW here, saving 22.592 mW (at least 20.0 mW)
    POWER RUN PASS (gating judged)

Both runs simulate the final netlist, report at the typical corner on extracted wires, and use the
workload's steady state (edges 1542 to 4614 of the bench's workload run, 3,072 cycles) and an idle
stretch of 256 cycles. The bench passed at 2.0 cycles per pixel in both.

==========================  ============  ============  ============  ============
Group                       1.1 workload  2.0 workload  1.1 idle      2.0 idle
==========================  ============  ============  ============  ============
Macros                      24.485 mW     14.374 mW     23.900 mW     1.031 mW
Clock tree                  2.687 mW      2.910 mW      1.136 mW      1.409 mW
Registers                   5.779 mW      5.752 mW      0.865 mW      0.862 mW
Logic                       8.644 mW      9.184 mW      0.046 mW      0.053 mW
Total                       41.595 mW     32.221 mW     25.947 mW     3.355 mW
==========================  ============  ============  ============  ============

Against the bounds: the 2.0 macros drew 14.374 mW against 14.007 mW expected (band up to
15.207 mW), each macro within its own band (banks 1.836 to 1.904 mW, queue macros 1.591 and
1.600 mW); the saving is 9.375 mW (bound 8.0) in the workload and 22.592 mW (bound 20.0) idle. The
clock tree draws 0.22 and 0.27 mW more than in 1.1. It now holds the eight ICGx4 gates and their
tap buffers, and its tree differs from 1.1's. The logic draws 0.54 mW more, with 1,004 more hold
buffers in the layout.

Every macro was clocked exactly as counted: 1,833, 1,806 and 1,797 pulses on the banks of pairs
0, 1 and 2 and 1,536 on each queue macro in the workload window, none with ce_in and scan_en low,
none missing, and none in the idle window.

Self-tests
----------

``make power-run-selftest`` ties the enable of g_bank_pair[0].u_bank_pair.u_frame_a's clock gate
to 1 in a copy of the netlist. That macro then failed in both windows (1,239 pulses with ce_in and
scan_en low and 3,072 against 1,833 in the workload, 256 idle), and the other seven passed, as
they must. The scan shift check (``make check-scan``) wants one clean pulse on every macro at each
of the 394 shift cycles; all eight had it. Its self-test ties the test enable of
g_bank_pair[1].u_bank_pair.u_frame_b's gate to 0, and that macro then had one clean pulse in only
171 of 394 cycles.

Not covered by a self-test: the power band and the check that the report matches the counted
edges are seen to fail only on the 1.1 layout (band) and on a first draft of the run (report).
The figures rest on the kit's abstract SRAM model and typical libraries, and are estimates.
