Faults of the frame-done flag
=============================

FRAME_DONE (STATUS[9]) is set by a frame end on the output port, the handshake of a beat with
out_tuser[1]. The handshake is registered beside the port as frame_end, held a second core_clk
cycle as frame_end_held, and the OR of the two sets the cfg_clk flag. A STATUS write with
wstrb[1] and data bit 9 clears it, unless a frame end sets it at the same edge, and the cfg reset
clears it. The ten faults of this logic that were made by hand for the bench of release 2.2
(`bench22 <2026-12-22_bench22.rst>`_) were not kept then. They now stand as patches under
``tests/faults/``, and each is a ``[[fault]]`` entry of ``signoff/frc_sampler.toml`` that names
the bench run which must fail.

Each patch is one hunk on the frame-done lines of ``rtl/frc_output_packer.sv`` or
``rtl/frc_registers.sv``, with no line of the packer's datapath or output interface in its
context, and starts with a line that calls it a deliberate test bug.

Project's simulator
-------------------

The clean tree was run first. Each patch was then applied with ``patch -p1`` to its own scratch
copy of the sources at commit f39fe37, and the 12 runs of the copy were made in the project's
simulator::

   make bench-sim NUM_THREADS=4 LONG_THREADS=4
   patch -p1 < tests/faults/FAULT.patch
   make bench-sim NUM_THREADS=4 LONG_THREADS=4 BUILD=build

The clean tree passed 12 of 12 runs, the limits run included. The limits run had failed on the
main line while it kept the 2.1 bench (run bench22), and passes since the main line took the 2.2
bench::

   bench_sim: test=limits          PASS in 0.8 s
   bench_sim: failed runs: none
   12 passed, 0 failed

Every patch failed the run that its entry names, and the first error of every failed run is a
STATUS read with the wrong FRAME_DONE. The clear that wins over a frame end and the missing cfg
reset, for example, gave::

   bench_sim: test=framing         FAIL in 3.2 s: BENCH FAIL framing: 4 errors, first: [208496]
      STATUS 00000000 has FRAME_DONE 0, expected 1 (last frame end at edge 208487)
   bench_sim: test=cfg_reset       FAIL in 0.8 s: BENCH FAIL cfg_reset: 5 errors, first: [3930]
      STATUS 00000200 has FRAME_DONE 1, expected 0 (last frame end at edge 3582)

Sign-off
--------

The bench and faults checks were run on commit d4a2162, which adds the patches and entries to
f39fe37. The sign-off's simulator is Verilator::

   signoff run signoff/frc_sampler.toml --only faults,bench --out build/signoff_faults -j 4 -v

::

   PASS  bench        16 of 16 items passed, 94 s
   PASS  faults       10 of 10 items passed, 379 s
   SIGNOFF PARTIAL frc_sampler (not signed off): 2 passed

The table gives the runs that failed in the project's simulator and the run that the sign-off
item names. In each fault's copy, the runs that failed under Verilator were the same.

============================  ==================================================  ===================  =====================
Patch                         Fault                                               Runs failed          Sign-off
============================  ==================================================  ===================  =====================
frame_done_no_held            frame_end_held left out of the event                framing, core_reset  caught by framing
frame_done_no_ready           Frame end without out_tready                        framing, core_reset  caught by framing
frame_done_on_last            Frame end on out_tlast, not out_tuser[1]            workload, framing    caught by workload
frame_done_late               Event a core_clk cycle late (frame_end_held alone)  all 12               caught by workload
frame_done_clear_wins         Clear wins over a frame end at the same edge        framing              caught by framing
frame_done_clear_any_lane     Clear without wstrb[1]                              registers            caught by registers
frame_done_clear_any_bit      Clear without data bit 9                            registers, realign   caught by registers
frame_done_clear_any_address  Clear by a write to any address                     registers            caught by registers
frame_done_no_cfg_reset       No cfg reset of FRAME_DONE                          cfg_reset            caught by cfg_reset
frame_end_core_reset          frame_end and frame_end_held cut by the core reset  core_reset           caught by core_reset
============================  ==================================================  ===================  =====================

Two results go beyond those of run bench22, which tried six runs. The late event fails all 12
runs, and a clear without data bit 9 also fails the realign run.

Not run
-------

Only the bench and faults checks of the sign-off were run. Its other checks, gate-level
simulation among them, were not. The patches were written against this commit's packer and
register files, and whether they still apply after the pending edits of the packer's datapath
and output interface was not tried.
