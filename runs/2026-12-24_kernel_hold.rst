Kernel beats written twice while the frame-start rule holds kern_tready
=========================================================================

Release 5.0's frame-start rule clears the kernel port's ready in front of every beat that could
start a frame in RESYNC, and after a beat with kern_tlast taken in RESYNC. The port register's
valid bit changed only while ready was high, but the kernel queue writes the register in every
phase-1 cycle in which it holds a beat and the queue has room. When the rule held ready low in
such a cycle, the beat stayed valid and was written again at each later phase-1 cycle while
ready stayed low. Before the rule ready was always high in a cycle that wrote the register.

Cause and fix
-------------

After a core reset, a kernel frame start that also carries kern_tlast was taken and then held in
the register while the port waited in front of the next beat, so it entered the queue twice.
Pixel 0 failed and both heads were discarded as the specification says (Framing errors), but
the copy then became a frame-start candidate, tile 0 of the next frame discarded it as older, and
STATUS read ERR_FRAME_NUMBER as well. A kernel beat with kern_tuser[0] inside a frame that waited
at the queue head, with a slow NPU, filled the queue with copies of the tile's last beat, so the
port took 28 beats where the specification gives the kernel stream 129.

Commit e3b5b44 has the queue tell the port when it writes the register, and the register empties
in that cycle whatever ready does. The fill port's skid sets an entry valid only on a handshake
and the loader pops it, so a low fill_tready writes nothing twice there (read in the RTL; the
testbench checks every output beat bit-exact).

Test
----

The testbench run ``kernel_hold`` (commit 44f0bfb) runs at the end of ``framing`` and alone.
After a 3-cycle core reset the first kernel beat of the next frame carries kern_tlast, with the
fill 0 to 3 cycles behind, which puts the frame start in both phases. It checks that STATUS reads
ERR_KERN_LAST alone, that the frame puts out nothing and that the next one comes out whole and
bit-exact. With the fill held back after its first beat, the port must take exactly 129 kernel
beats before kern_tready stays low, behind an ordinary frame start, one with kern_tlast, and a
kern_tuser[0] beat inside a frame with the NPU offering a beat every 4 cycles.

On the RTL of release 5.0 (``git archive release-5.0 rtl``, run in the project's simulator) it
fails with 12 errors::

    ERROR [12470] kern_tlast on the start of frame 1, fill 0 cycles behind: STATUS: register 0c
          reads 00000214, expected 00000004 (mask fffffdff)
    ERROR [65608] kern_tlast on the start of frame 16, fill stopped after its first beat: the
          kernel port took 128 beats before kern_tready stayed low, expected 129
    ERROR [82486] kern_tuser[0] at tile 1 pixel 500 of frame 19, NPU pausing after the tile: the
          kernel port took 28 beats before kern_tready stayed low, expected 129

The STATUS pair repeats for each of the four fill delays, and ``framing`` fails with the same 12.
On the mended RTL::

    [48570] kernel_hold: ordinary start of frame 13, fill stopped after its first beat: the kernel
            port stalled after 129 beats
    [59944] kernel_hold: kern_tlast on the start of frame 16, ...: the kernel port stalled after
            129 beats
    [75809] kernel_hold: kern_tuser[0] at tile 1 pixel 500 of frame 19, ...: the kernel port
            stalled after 129 beats
    BENCH PASS

The other eleven runs of the testbench, ``resets_fill_ahead`` and ``resets_kernels_ahead`` also
pass on the mended RTL. Each
new check was seen to fail once on a bad input: the capacity check on a copy of the RTL with a
127-entry queue, the frame-list, closing-beat, phase and FRAME_DONE checks on altered copies of
the testbench. ``framing`` now runs 293,664 cycles (212,840 before), in under 10 s. The
sign-off's functional checks on the mended sources passed: bench 16 of 16, coverage 3 of 3 and
mutants 2 of 2.

Not checked
-----------

The phase of the kernel frame start is judged by the cycle count from the end of the reset, not
by the RTL's phase flop. The kern_tuser[0] case relies on the sequencer finding the error before
the tile's last kernel beat is taken, which needs the slow NPU of the case; if the sequencer's
latency changed, the case could stop producing copies on a faulty RTL. On release 5.0 a
kern_tlast beat taken at any tile end in RESYNC is copied too; those copies are discarded as
older, and only the directed cases above check the capacity.
