Latency trace
=============

The latency run of the testbench gives ``FIGURE latency_cycles 23``, and the count in the
specification (section Pipeline and latency) was 22. The run was repeated on the released RTL in
the simulator with a tracing wrapper around the testbench, which logged for every pixel the edge
at which each stage's last register took it, from the kernel port register to the output
handshake. All 1,024 pixels of the run were seen at every stage.

Every stage takes the same number of edges for every pixel except the queue write, which happens
only in phase 1. A kernel beat accepted in a phase-0 cycle is written one edge later, and one
accepted in a phase-1 cycle two edges later. The last pixel of an output beat is therefore taken
15 or 16 edges after its acceptance, and the first pixel, which waits for three more kernel beats
at one every two cycles, 21 or 22. The count of 22 is right.

The run's 23 comes from its stimulus. It holds back the kernel stream for one extra cycle before
pixels 301 and 777. The first gap falls inside the output beat of pixels 300 to 303:

=====================================  ==========  =================
Pixel                                  Accepted    Output beat taken
=====================================  ==========  =================
300 (first of the beat, phase 0)       edge 1605   edge 1628 (23)
303 (last of the beat, phase 1)        edge 1612   edge 1628 (16)
=====================================  ==========  =================

Two variants of the testbench in a scratch folder confirm the cause: with no gaps every beat is
accepted in phase 0 and the run gives 21; with one gap at a beat boundary it gives 22. The
specification now gives the traced table with both phases, and states that a kernel beat later
than one every two cycles within an output beat adds its delay to the beat's first pixel. No RTL
changed.

The tracing wrapper was a scratch harness and is not a check of the project; it was not run on a
bad input, and the sign-off's own simulator was not used for the trace.
