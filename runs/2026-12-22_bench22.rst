Bench of release 2.2
====================

The testbench and the reference model of release 2.2 follow STATUS[9] FRAME_DONE and ID
0x46524302 (Frame done in the interface). The main line's bench, model and cases stay at release
2.1. The change is the patch ``eco/eco2_bench.patch``, which ``make eco-change-source ECO=eco2``
applies to the copy ``build/eco2/src`` beside ``eco/eco2_rtl.patch``. The two patches touch
different files, so their order does not matter. The runs below are on that copy, with the patch
of commit e4f2db4 (sha256 fc14dbe8)::

   make eco-change-source ECO=eco2
   signoff run signoff/frc_sampler_eco2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_bench22
   make eco-change-bench-sim ECO=eco2
   make bench-sim

What the bench checks
---------------------

The bench keeps its own copy of FRAME_DONE, cycle by cycle. A last beat taken at core_clk edge t
sets it at the first cfg_clk edge after t, a STATUS write with wstrb[1] and data bit 9 clears it
at the edge where it lands unless a frame end sets it there, and the configuration reset clears
it. Every read of STATUS in every run, the cases included, must return that copy's value from the
edge before the one that loads rdata, and 0 in bits 31:10 and 7:6. A read a cycle too early or
too late therefore fails. Where a run expects a value of its own, the copy must agree with it as
well.

============  ================================================================================
Run           FRAME_DONE and ID
============  ================================================================================
workload      ID read exactly. STATUS is read back to back while a closing beat is on its way
              and for 24 cycles after each frame end, and the bench clears the flag as soon as
              it is set, so each of the two frames shows it clear before its last beat and set
              after it.
registers     FRAME_DONE reads 0 at reset and 1 after a frame. A write of bit 9 with lane 1
              off, a write of all ones but bit 9, and writes of bit 9 to ID, ACTIVE_SIZE,
              FRAME_COUNT and 0x14 leave it set. A write of bit 9 with wstrb[1] alone clears it.
framing       The same reads near every frame end, through all the framing errors, so the
              closing beat of a frame that an error ends must set the flag, and a frame that an
              error ends before any pixel must leave it clear. Then a clear lands at the
              cfg_clk edge that a frame end sets it, with the last beat taken at the cfg_clk
              edge before (2 core_clk cycles ahead) and at the core_clk edge between (1 cycle
              ahead). The bench measures both distances and the flag must stay set.
core_reset    A core reset in the middle of a frame with the flag set, with a STATUS read whose
              address is taken at the first edge out of the reset, which returns 1. Then twelve
              core resets asserted from three cycles before to two cycles after out_tready rises
              for a held last beat, in both cfg_clk phases. The port took the beat in 10 of
              them, and each of those beats must set the flag.
cfg_reset     The flag is set before the cfg reset in traffic and reads 0 after it. A second
              cfg reset in the middle of a frame, with the flag set, has a STATUS read waiting
              at the port that is taken at the first edge out of the reset and returns 0, and
              the frame that runs across the reset sets the flag again.
============  ================================================================================

The model's ``Sampler`` sets FRAME_DONE with every beat that has out_tuser[1], clears it with a
cfg reset or ``write_status`` (lane 1, bit 9) and keeps it across a core reset. Its self-test
``frame_done_flag`` covers these and a frame that an error ends before any pixel, with the flag
clear and set before it. The committed cases are unchanged: their PENDING word keeps bit 8 of
STATUS alone.

Limits run under the project's simulator (G3, H6)
-------------------------------------------------

The limits run of the release 2.1 bench fails under the project's simulator with "offset -32
never sent" and passes in Verilator (run limits_sim). The record of the offsets was written as
``offset_seen[6'(offset)]``. A size cast keeps the signedness of its operand, so a negative
offset gives a negative index outside the 64 entries, and the project's simulator drops the
write as the language asks, where Verilator takes the six bits. The offsets themselves are drawn
by the bench's own generator and are the same in both simulators.

The 2.2 bench records every tap, offset and weight from the fields of the beat it sends
(``offset_seen[word[160 + 6 * field +: 6]]``), an unsigned slice. The limits run also sends six
directed beats first, each with all four offset fields at one of -32, -17, -16, 16, 17 and 31,
taps all -128 or all 127 and weight 0 or 255 in turn, so the limits no longer depend on the
draw and the coverage check guards against a broken stimulus.

===========================================  =======================  =======================
Limits run, seed 1                           Project's simulator      Verilator (sign-off)
===========================================  =======================  =======================
Bench of 2.1 on the main line (bench-sim)    FAIL, offsets -32, -17,  PASS
                                             -16 never sent
Bench of 2.2 on the copy (eco-change-bench-  PASS                     PASS
sim, so_bench22)
===========================================  =======================  =======================

Results
-------

The sign-off run ``build/so_bench22`` gave SIGNOFF PARTIAL, with every check that ran passed and
no lock beside the working tree to compare:

========  ======  ===================================================================
Check     Result  Figures
========  ======  ===================================================================
design    PASS    14 of 14 items
bench     PASS    16 of 16 items, 12 runs in Verilator, 2.0 cycles per pixel, latency
                  23 cycles
coverage  PASS    Lines 99.33% (740 of 745), branches 98.85% (259 of 262)
mutants   PASS    30 of 30 caught (3 more set aside by rule and redrawn), control logic
                  20 of 20 caught
========  ======  ===================================================================

The lines and branches left uncovered are those of release 2.1 (the sequencer's credit and
queue-last arms and the scan-mode arm of the reset synchronizer). The runs print what they read::

   [10132] workload: FRAME_DONE: 2 frame ends, 98 reads of STATUS, 2 with it set, 88 clear while a closing beat was on its way
   [212868] framing: FRAME_DONE: 46 frame ends, 2491 reads of STATUS, 46 with it set, 2215 clear while a closing beat was on its way
   [72484] core_reset: 10 of 12 last beats taken ahead of the core reset
   [13198] limits: 2205 pixels clamped at 0, 1875 at 1023

Under the project's simulator, ``make eco-change-bench-sim ECO=eco2`` passed 12 of 12 runs (logs in
``build/eco2/bench_sim``). ``make bench-sim`` on the main line passed 11 of 12 and failed the
limits run as above, because the main line keeps the 2.1 bench. ``make bench-sim-selftest``
judged the four bad logs and a run of an unknown test as failures. The model self-test of the
copy passed 19 of 19, and ``python3 -m model.gen_cases --check`` found the cases unchanged.

None of the 50 mutants that the sign-off drew lies in the new logic, and its draw cannot be
moved. The new lines and branches are all covered. To see that the new checks catch faults
there, each of these edits was made by hand in a scratch copy of the patched RTL and run under the
project's simulator:

=================================================================  ============================
Fault                                                              Runs that failed
=================================================================  ============================
frame_end_held left out of the event                               framing, core_reset
Handshake taken without out_tready                                 framing, core_reset
Handshake on out_tlast instead of out_tuser[1]                     workload, framing
Event one core_clk cycle late (frame_end_held alone)               all six runs tried
Clear wins over a frame end at the same edge                       framing
Clear without wstrb[1]                                             registers
Clear without data bit 9                                           registers
Clear by a write to any address                                    registers
No cfg reset of FRAME_DONE                                         cfg_reset
frame_end and frame_end_held cut by the core reset                 core_reset
=================================================================  ============================

The six runs tried were workload, registers, framing, core_reset, cfg_reset and cases. The last
fault was not caught while the core resets came at most one cycle ahead of the beat's release,
and is caught since they start three cycles ahead. Every run also passed with seeds 2 and 3, in
both simulators.

Not run
-------

Gate-level simulation was not run, because the layout of the change is not made yet, so the
bench has not seen the metal-only netlist. The lock check had no lock to compare. The
hand-made faults and their copies lie in the scratch build folder and are not part of the
project. The main line's limits run still fails under the project's simulator until the main
line takes the 2.2 bench.
