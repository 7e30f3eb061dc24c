Power run of release 2.1 against its bounds
===========================================

The project's power run measured the release 2.1 layout (tree2d, final DEF c5892ec6) by the method
of ``power2`` and judged it against the bounds that ``power_plan21`` fixed before any 2.1 layout::

    make power-run POWER_LAYOUT=build/flow POWER_OUT=build/power_21 POWER_BOUNDS=tests/power/bounds_2.1.json

It ran at the typical corner on the extracted wires, with the workload's steady state (edges 1542
to 4614, 3,072 cycles) and 256 idle cycles.

=========================  =========  ============  =====================  =========  ========
Class                      Cells 2.1  2.0 workload  2.1 workload           Bound      2.1 idle
=========================  =========  ============  =====================  =========  ========
Macros                     8          14.374 mW     14.374 mW              15.207 mW  1.031 mW
SRAM clock gates           8          0.073 mW      0.075 mW               0.081 mW   0.003 mW
SRAM tap buffers           8          0.097 mW      0.081 mW               0.107 mW   0.081 mW
Other clock gates          39         0.059 mW      0.057 mW               0.065 mW   0.021 mW
Tree buffers               221        2.681 mW      1.880 mW               3.003 mW   0.867 mW
Registers                  4,072      5.752 mW      5.731 mW               6.040 mW   0.860 mW
Hold buffers, SRAM inputs  33         0.186 mW      0.006 mW               0.128 mW   0.000 mW
Hold buffers, other        1,282      0.223 mW      0.127 mW               0.124 mW   0.000 mW
Spares                     252        0             0.000 mW               0.0004 mW  0.000 mW
Logic                      16,821     8.776 mW      8.711 mW               9.214 mW   0.039 mW
Total                      32.221 mW  31.042 mW     below 32.221 2.904 mW
=========================  =========  ============  =====================  =========  ========

The workload total fell by 1.179 mW, most of it in the clock tree (221 buffers against 320, 0.801
mW less) and in the hold buffers (1,315 against 2,414, 0.276 mW less). Every macro took exactly its
counted pulses (1,833, 1,806 and 1,797 on the banks of pairs 0 to 2, 1,536 on each queue macro),
none ungated and none missing, and no macro was clocked in the idle stretch. The clock gates' own
power is 0.075 mW for the eight SRAM gates and 0.057 mW for the other 39. The spares draw 0.03 uW.

The run failed one bound::

    power_run: gating: workload holds 0.1265 mW above its bound of 0.1240 mW
    POWER RUN FAIL (gating judged: 1 faults)

The bounds record split the 1,410 allowed hold buffers as 325 on SRAM inputs and 1,085 others, and
bounded each class by its own share. It argued that this split gives the highest total of the two
classes, which holds for their sum but not for each class alone. Release 2.1 has 33 hold buffers on
SRAM inputs and 1,282 others, so the other class passes its share by 2.5 uW while the two classes
together draw 0.133 mW against their summed bound of 0.252 mW. The bound was fixed before the layout
and stays as it was, and this miss is listed. The release's power target, below release 2.0's
workload total, is met with 1.179 mW to spare.
