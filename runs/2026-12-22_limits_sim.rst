Limits run under the project's simulator
========================================

The limits run of the testbench passes in sign-off, whose simulator is Verilator, and fails under
the project's own simulator (tools/README.rst). The locked bench of commit 683c76e was run with
``+test=limits`` and seeds 1, 2 and 3 under the project's simulator, with the simulator command of
tools/tools.mk and the bench's timescale of 1ns/1ps, on the RTL of the working tree (683c76e with
the SRAM clock gates of release 2.0). Every seed failed in the same way::

    [13198] limits: 2207 pixels clamped at 0, 1873 at 1023
    ERROR [13198] offset -32 never sent
    ERROR [13198] offset -17 never sent
    ERROR [13198] offset -16 never sent
    BENCH FAIL limits: 3 errors, first: [13198] offset -32 never sent

The clamp counts were 2207 and 1873 for seed 1, 2229 and 1842 for seed 2 and 2250 and 1810 for
seed 3, and no pixel differed from the bench's model. The simulator's exit code was 0 in each run,
so only the bench's last line tells a pass from a failure.

Cause
-----

The offsets do not come from the simulator's random numbers. The bench draws every random value
from its own xorshift generator (``random32``), whose state is set from ``+seed``, and calls no
random function of the simulator. ``make_kernel`` fills the four offset fields of each kernel
beat. The limits run sends four frames of 64 by 24, 1,536 kernel beats each. Frames 0 to 2
(KERNEL_EXTREME and KERNEL_CLAMP) take every offset from ``extreme_offset``, one of 12 values
chosen by ``random_range(0, 11)``, and frame 3 (KERNEL_RANDOM) from ``random_range(-32, 31)``.
That makes 18,432 and 6,144 draws, about 1,630 for each of the 12 extreme values. Sign-off's log
of seed 1 on the 1.1 RTL gives the same clamp counts (2207 and 1873), as a stimulus that does not
depend on the simulator should.

The fault is in the coverage record. After each draw the bench sets ``offset_seen[6'(offset)]``,
an array of 64 bits indexed 0 to 63. A size cast keeps the signedness of its operand, so
``6'(offset)`` of a negative int is a negative 6-bit value, and the write falls outside the array.
The project's simulator drops such a write, as the language asks, while Verilator takes the six
bits as an unsigned index. The check at the end reads ``offset_seen[32]`` for -32 and finds it
clear. Of the values it checks, -32, -17 and -16 are negative, which are the three errors.

A copy of the bench that counts each draw beside the same record gave, under the project's
simulator:

======  ======================  ================================
Offset  Draws, seeds 1 / 2 / 3  Recorded in ``offset_seen``
======  ======================  ================================
-32     1595 / 1554 / 1593      no (index -32, not 32)
-17     1696 / 1659 / 1626      no
-16     1599 / 1563 / 1591      no
-1      1585 / 1634 / 1662      no, but not checked
16      1600 / 1676 / 1630      yes
17      1608 / 1581 / 1632      yes
31      1709 / 1636 / 1654      yes
======  ======================  ================================

A small probe that writes ``seen[6'(offset)]`` for -32, -17, -16, 16, 17 and 31 set only
bits 16, 17 and 31 under the project's simulator, and bits 16, 17, 31, 32, 47 and 48 under
Verilator 5.046. A second copy of the bench with the record written as ``offset_seen[offset & 63]``
passed all three seeds under the project's simulator::

    [13222] limits: 6144 pixels checked, 1536 output beats
    BENCH PASS

Fix
---

The bench is locked for release 2.0, so nothing changes now. The next release that may change
the bench should record each offset by its six bits (``offset & 63``) and send the limits as
directed beats: each of the four offset fields at -32, -17, -16, 16, 17 and 31, weights 0 and 255
and taps -128 and 127, in a frame of their own ahead of the random frames. The limits are then
covered under any seed and simulator, and the coverage check guards against a broken stimulus
rather than against the draw.

Not checked: Verilator ran the limits run with seed 1 only, in sign-off, on the 1.1 RTL. The other
runs of the bench were not tried under the project's simulator. The counting and fixed copies and
the probe stand in build/h_docs_limits and are not part of the project.
