Power plan for the macro clock gates
====================================

Release 2.0 gates the clock of each SRAM macro with a clock gate in its wrapper. The gate's
enable is the macro's chip enable, the same signal as ce_in, and its test enable is scan_en. The
SRAM model charges every clock edge, whether ce_in is high or not, so release 1.1, which clocks
every macro in every cycle, spends much of its power on macro edges with ce_in low. This record
derives from the access counts the macro power that 2.0 must show, sets the bounds of the run that
checks it, and gives the figures of that run on the 1.1 layout. The bounds were fixed before any
2.0 layout was measured.

Energy of a macro clock
-----------------------

Both macro models give the same energies. The library's units are pF and V, so an energy is in pJ.

=====================  ==========================  ============  =================
Figure                 Liberty file                Lines         Value
=====================  ==========================  ============  =================
clk, rise and fall     fakeram7_256x256.lib        106, 110      1.345 pJ an edge
clk, rise and fall     fakeram7_64x256.lib         106, 110      1.345 pJ an edge
ce_in, rise and fall   both                        252, 256      0.013 pJ an edge
we_in, rise and fall   both                        198, 202      0.013 pJ an edge
Cell leakage           both                        386           128.9 uW
=====================  ==========================  ============  =================

The files are in ``$FLOW_HOME/platforms/asap7/lib/NLDM``. A pulse is a rising and a falling edge,
so a macro that is clocked N times in a window of C core cycles of 941 ps draws

    P = 2 × N × 1.345 pJ / (C × 941 ps) + 128.9 uW

from its clock and leakage. One pulse in every cycle gives 2.859 mW (1.0627 GHz), 22.87 mW for
the eight macros and 23.90 mW with their leakage. The one-bit pins ce_in and we_in and the switching
of the read data nets come on top. The bus pins addr_in and wd_in also carry 0.013 pJ an edge in
the Liberty, but the layout tool charges nothing for them. A first version of the run that counted
them disagreed with the report by 0.33 to 0.66 mW a macro, and without them the report and the
count agree to the nW.

Windows
-------

The steady-state window is the bench's own (tb/frc_sampler_tb.sv, ``+test=workload``): from the
first output beat of frame 1 tile 1 to that of tile 5, edges 1542 to 4614, 3072 cycles and 1536
pixels. The run opens it a quarter period before each rising edge, at 1,450,316 ps, and closes it
at 4,341,068 ps (2,890.752 ns). The idle window is 256 core cycles after both resets, a FRAME_SIZE
write and 64 settling cycles (tests/power/frc_idle_tb.sv), from 81,631 to 322,527 ps.

Expected accesses
-----------------

Each pixel reads the three banks of frame A in one cycle and those of frame B in the next, so
every bank is read once for each pixel, 1536 times in the window. A tile's fill has 26 row pairs
(468 beats, 234 for each frame) on a full tile and 22 (396 beats) on a short one. Row pair p goes
to bank pair p mod 3 in 9 blocks, so one frame's three banks take 81, 81 and 72 words of a full
tile and 72, 63 and 63 of a short one. The fill runs ahead of the reads, and in steady state the
window holds the fills of tiles 2 to 5, one full tile and three short ones. The kernel queue keeps
even entries in macro 0 and odd ones in macro 1, and each pixel's beat is written once in phase 1
and read once in phase 0, so each queue macro is written 768 times and read 768 times.

In release 2.0 a macro is clocked exactly in the cycles that access it, and never twice in a cycle.

==========================  =====  ======  ======  ======  =========  ==========  ==========
Macro (2.0)                 Reads  Writes  Pulses  Share   Clock      With leak   Band top
==========================  =====  ======  ======  ======  =========  ==========  ==========
Bank pair 0, A0 and B0      1536   297     1833    59.7%   1.706 mW   1.835 mW    1.985 mW
Bank pair 1, A1 and B1      1536   270     1806    58.8%   1.681 mW   1.809 mW    1.959 mW
Bank pair 2, A2 and B2      1536   261     1797    58.5%   1.672 mW   1.801 mW    1.951 mW
Queue macros 0 and 1        768    768     1536    50.0%   1.429 mW   1.558 mW    1.708 mW
Eight macros                               13,944  56.7%   12.976 mW  14.007 mW   15.207 mW
==========================  =====  ======  ======  ======  =========  ==========  ==========

Over a full tile alone a bank is clocked in 593 or 584 of 1024 cycles (1.655 or 1.630 mW) and a
queue macro in 512 (1.429 mW). The window's banks run a little higher because its three short
tiles carry more fill for each pixel read.

===============================  ==============  ==============  ==============
Window                           Pulses (1.1)    Macros (1.1)    Macros (2.0)
===============================  ==============  ==============  ==============
Steady state, 3072 cycles        24,576          23.900 mW       14.007 mW
Idle, 256 cycles                 2,048           23.900 mW       1.031 mW
===============================  ==============  ==============  ==============

The macro clocks alone therefore save 9.894 mW in the steady state and 22.869 mW in the idle
window.

Bounds for release 2.0
----------------------

``make power-run POWER_LAYOUT=...`` judges the gating by default. It simulates the final netlist
in both windows with the kit's cell models and the macro models, counts at every rising core_clk
edge the value that ce_in, we_in and scan_en held before it, and reports the power on the final
database with extracted wires. It fails on any of these:

* a rising edge on a macro's clk pin while its ce_in and scan_en were both low;
* an edge with ce_in high and no pulse on clk;
* reads, writes or pulses of a macro other than in the table above, exactly;
* a pulse in the idle window;
* a macro whose reported power (internal, switching and leakage) lies below the expected figure
  or more than 150 uW above it (128.9 to 278.9 uW in the idle window);
* with ``POWER_REFERENCE`` set to the 1.1 run's power_run.json, a total saving below 8.0 mW in the
  steady state or below 20.0 mW in the idle window.

The 150 uW covers the one-bit pins and the read data nets, which took 14 to 21 uW and 37 to 78 uW
a macro in the 1.1 steady state. The saving bounds leave 1.9 and 2.9 mW below the macro clock
saving for the clock gates' own power and for a new layout's other differences.

In both modes the run fails when the figures cannot be trusted: the bench must pass with its
cycles_per_pixel figure, every pin of the layout must take its activity from the dump, each
macro's reported internal power must equal the counted clock and one-bit pin edges within 0.2%,
and its leakage must equal the Liberty's.

``POWER_MODE=measure`` gives the same figures and lists the gating faults as not judged. It is
the mode for 1.1, whose macros are clocked in every cycle.

Run on the 1.1 layout
---------------------

``make power-run POWER_LAYOUT=build/eco1 POWER_MODE=measure POWER_OUT=build/h_power/eco1`` read
build/eco1/final.v and final.odb at the typical corner with extracted wires. The bench passed at
2.0000 cycles per pixel, all 96,747 pins took their activity from the dump, and every macro's
internal power matched its counted edges (2.87248 mW for a bank and 2.87938 mW for a queue macro
in the steady state, 2.85866 mW in the idle window). The run ended with::

    POWER RUN MEASURED (gating not judged; 16 macro windows would fail its checks)

===============================  ==============  ==============
Group of report_power            Steady state    Idle
===============================  ==============  ==============
Clock tree (Clock)               2.687 mW        1.136 mW
Registers (Sequential)           5.779 mW        0.865 mW
Logic (Combinational)            8.644 mW        0.046 mW
Macros (Macro)                   24.485 mW       23.900 mW
Total                            41.595 mW       25.947 mW
===============================  ==============  ==============

The accesses counted at the macro pins equal the table exactly on every macro (1536 reads with 297,
270 or 261 writes on the banks, 768 and 768 on the queue macros), and none lacked a pulse. Every
macro was clocked 3072 times in the steady state, of which 1239 (pair 0), 1266 (pair 1), 1275
(pair 2) and 1536 (queue) came with ce_in and scan_en low, and 256 times in the idle window. Each
macro's power (3.04 to 3.08 mW, and 2.988 mW idle) lies outside its 2.0 band, as it should.

The figures rest on the kit's abstract SRAM model and the typical libraries, and are estimates.
The clock gates' own power is not shown apart from the rest of the clock tree. The gating checks
were seen to fail on 1.1 only. Their self-test (``make power-run-selftest``, one gate's enable tied
high in a copy of the netlist) and that of the scan shift's macro clock check need a netlist with
the gates, so they are not part of this 1.1 run.
