Realignment of small frames on the released RTL
===============================================

Frame numbers are carried modulo 4, so the realignment after a core reset is exact only while the
fill stream is at most two frames ahead of the kernel stream or one frame behind it. The block can
hold two tiles (both tile buffers) and the first two beats of the next tile (the fill port's skid
buffer) while the NPU has not yet sent the next frame. With frames of one tile, a core reset at
that point leaves the fill's next frame start three frames ahead, the sequencer reads that as one
frame behind and discards the tile, and the frame after it is paired with the waiting kernels.
With frames of two tiles one reset leaves the fill two frames ahead, which is exact, but a second
reset while the block discards the older kernel beats leaves it three ahead again. With three tiles
or more the distance never grows past two.

The realign run of the bench patch checks this. For each size it runs one aligned frame, then
holds the NPU at the next frame while the frame cache fills until fill_tready stays low, asserts
core_rst_n for 8 cycles and releases the NPU. The two-reset cases reset again once the block has
set ERR_FRAME_NUMBER and the fill has stalled again, while the NPU still sends the held frame. Six
frames follow the aligned one. Every output beat is checked against the frame whose kernel beats
produced it, as well as against the bench's model, and the sources must drain.

The run used the released RTL and the first form of the bench patch alone (commit 16de754),
without the RTL patch of the size check, in a copy of the sources:

.. code-block:: sh

   mkdir -p build/h_v2/fail
   git archive 16de754 rtl tb model models tests tools constraints design.json | tar -x -C build/h_v2/fail
   git show 16de754:eco/eco1_bench.patch | patch -p1 -d build/h_v2/fail
   signoff run build/h_v2/fail.toml -j 4 --only lock,design,bench --out build/h_v2/so_fail

The configuration there includes the sign-off limits, keeps the clock relation, macro models and
scan entries of the block's own configuration, and names a design file whose paths point into the
copy. The bench failed in the realign run only. The eleven other runs passed::

   FAIL  bench        15 of 16 items passed, 95 s
           fail run/test=realign: BENCH FAIL realign: 8 errors, first: [3455] output beat of frame
           start 2 tile 0 pixel 0: kernel beats of frame 1 paired with the pixels of frame 5

   [2236] realign: 32x8 frames (tiles 1, core resets 1): fill stalled while the NPU holds frame 1, core reset
   ERROR [3455] output beat of frame start 2 tile 0 pixel 0: kernel beats of frame 1 paired with the pixels of frame 5
   ERROR [3967] output beat of frame start 3 tile 0 pixel 0: kernel beats of frame 2 paired with the pixels of frame 6
   ERROR [22249] 32x8 frames (tiles 1, core resets 1): the sources did not drain, 129 kernel beats in the bench's model
   [60940] realign: 64x8 frames (tiles 2, core resets 2): fill stalled again while kernel beats of frame 22 are discarded, core reset
   ERROR [62951] output beat of frame start 13 tile 0 pixel 0: kernel beats of frame 23 paired with the pixels of frame 27
   [94822] realign: 96x8 frames (tiles 3, core resets 2): 4 frames of 6 started at the output after the held one

=========  =====  ======  ==================================================  ===============
Size       Tiles  Resets  Outcome                                             Frames out of 6
=========  =====  ======  ==================================================  ===============
32 by 8    1      1       Kernels of frame 1 paired with pixels of frame 5    2
32 by 16   1      1       Kernels of frame 8 paired with pixels of frame 12   2
64 by 8    2      1       Exact                                               4
64 by 8    2      2       Kernels of frame 23 paired with pixels of frame 27  1
96 by 8    3      2       Exact                                               4
=========  =====  ======  ==================================================  ===============

No flag shows the wrong pairing. The bench's model follows the same rule as the RTL and agreed
with every output beat, so only the check by source frame caught it. Once paired wrongly, every
later frame stays four frames apart until the kernel stream runs out of partners, and the sources
never drain.

The fix taken for release 1.1 refuses, at the frame start, every size of fewer than three tiles,
in the same way as an out-of-range size. The patched RTL and the bench that expects the refusal
were not part of this run. Only the bench on the RTL ran here, not coverage, mutants or gate-level
simulation.

The finished bench on the released RTL
--------------------------------------

The finished bench patch (all runs at sizes of three tiles or more, the realign run checking each
refused size, and the commit case with a refused 64x16 write) was run once more on the released
RTL, without the RTL patch, at commit 0f26d9e, to see that it tells the two RTLs apart. A copy of
the sources got only eco/eco1_bench.patch, scripts/eco_design.py wrote its design description,
and a copy of the ECO's configuration pointing at it ran ``--only design,bench`` with 4 jobs. The
bench failed in the two runs that expect the refusal, and the ten others passed::

    FAIL  bench        14 of 16 items passed, 94 s
            fail run/test=cases: BENCH FAIL cases: 3 errors, first: [53421] output beat 1599: seen user 10 last 1 data 00060633de, the case expects 100060633de
            fail run/test=realign: BENCH FAIL realign: 1 errors, first: [63483] 32x8 refused at the start of frame 1: no progress, 0 fill jobs and 0 kernel jobs left, 320 expected beats

The sign-off's mutant draw holds no mutant of the size check, and this run stands in for one. The
copy and its configuration were made by hand in the build folder for this run. ``make
eco1-bench-on-1.0`` now does the same in build/eco1_on10, with the ECO's configuration pointed at
the copy's design description, and fails unless the realign run fails. It gave the same two
failures. ``make signoff`` and CI run it. Given the patched copy of build/eco1 instead, whose RTL
holds the size check, the bench passed (16 of 16) and the same test ended with ``make: the 1.1
bench did not fail its realign run on the 1.0 RTL``, so the target fails when the bench does not
tell the two RTLs apart.
