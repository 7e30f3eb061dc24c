Frame distance after core resets
================================

Release 4.1 realigned the two input streams by their 2-bit frame numbers and
argued that a core reset could not leave them three frames apart. Two cases
showed that it could. In WAIT_FRAME and RESYNC the sequencer keeps one stream's
frame start while it discards the other stream's heads of an older frame. A
core reset drops the kept start, its source goes on with the rest of that
frame, and RESYNC discards it, so that stream's next start moves on by one
frame at every such reset while the other stream's stays. After three resets
the numbers read a distance of 3 as one frame behind, and after four as equal.

The fix is the ports' frame-start rule (specification, section Sequencer
states; interface document, section Frame starts while resynchronizing),
commit 6041337. In RESYNC each port stops in front of every beat that could
start a frame and takes a frame start only when the other stream's start waits
in the sequencer, or when the other stream's next start is known and the start
is not one frame beyond it.

The cases
---------

Both run in the testbench, at the end of the realign run and alone, and were
first run on a copy of the release 4.1 RTL (commit 2b9c9b5) in the project's
simulator::

    resets_fill_ahead:    BENCH FAIL ... [19458] output beat of frame start 3 tile 0 pixel 0:
                          kernel beats of frame 3 paired with the pixels of frame 7
    resets_kernels_ahead: BENCH FAIL ... [33278] ... kernel beats of frame 7 paired with the
                          pixels of frame 3

Both also failed their resume check (frame 6 expected after the last reset)
and their drain check. On the RTL of commit 6041337 both pass. The fill-ahead
case resumes with frame 4, when the next starts at the last reset were 4 for
the fill and 3 for the kernels, and the kernels-ahead case resumes with frame 4
(fill 3, kernels 4). Frames 4 and 5 came out whole and bit-exact in both.

The reference model's event kind 5 resets the core after the streams stood
still and resumes each source with its first beat not taken. Without the rule,
transaction versions of the two cases pair the kernels of frames 2 to 5 with
the tiles of frames 6 to 9, and those of frames 6 to 9 with the tiles of frames
2 to 5. With it, output resumes with the later next start and equals a clean
run. Of 200 random reset sequences none mispaired with the rule; 50 of them run
without it mispaired 12 times (``python3 -m model.test_model``, 25 passed).

Port behaviour
--------------

======================================  ===================  ===================
At the ports                            Release 4.1          Commit 6041337
======================================  ===================  ===================
Readies in the first cycle after reset  1                    0, for two cycles
Beat offered from the first cycle       taken at edge 4      edge 6 at earliest
Tile boundary in RESYNC                 taken at full rate   tready 0 for 2 cycles
Tile 0 after reset, NPU idle            loaded               waits for a kernel
                                                             beat
Workload, first beats of frame 1        edges 1548, 4620     edges 1550, 4622
tiles 1 and 5 (project's simulator)
``cycles_per_pixel``                    2.0000               2.0000
``latency_cycles``                      23                   23
======================================  ===================  ===================

The latency run now measures the second of two frames, whose tiles 0 and 1
load while the block waits after the first, since tile 0 of the first frame
after a reset no longer loads before a kernel beat is offered. Pixel 300 is
accepted at edge 5563 and its beat is taken at edge 5586. The power window
moved with the workload's edges (commit 17091df).

Layout
------

The first version registered the beat on offer in flops of its own on the fill
pins. They sat on a general leaf of the tree, 42 ps after the reference
register at FF, and took up to 28.3 ps of hold repair each. The sign-off's
timing of that layout failed on the standard part::

    fail setup/func/SS: -0.000853 ns, fill_tdata[93] to u_fill_port.entry_1[93]$_DFF_P_/D;
         7 of 11182 endpoints miss
    fail hold/func/FF: -0.002381 ns, fill_tvalid to u_fill_port.fresh$_DFFE_PP_/D;
         2 of 11159 endpoints miss

The compact part passed (+1.3 and +2.1 ps). In the kept version the free skid
entry loads in every cycle in which it is free and holds the beat on offer, so
only the handshake registers sample the fill pins, and the one new flop of
fill_tvalid joins the handshake registers' region and clock branch in both
parts. Both parts were built again from synthesis (``make gds``, NUM_THREADS=4,
LONG_THREADS=8), and ``signoff run --only timing`` gave:

==========  ======================  ======================  ====================
Part        Setup at SS, func       Hold, worst corner      First version
==========  ======================  ======================  ====================
Standard    +10.2 ps                +2.0 ps                 -0.9 / -2.4 ps
Compact     +1.3 ps                 +1.7 ps                 +1.3 / +2.1 ps
==========  ======================  ======================  ====================

Synthesis gave 20,591 cells with 4,601 registers, against 20,338 and 4,581 in
release 4.1. The other groups of the sign-off (logic, layout and decks) passed
on both parts. The sign-off of both layouts with the record renewed is in runs
signoff15 and signoff16.

Not checked: the rule with sources that break the framing beyond the framing
and cases runs, and chip-level timing of the new pin loads.
