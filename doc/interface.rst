==================================
Futtsu-FRC sampler interface
==================================

The sampler takes tile fills from the frame cache on its north edge and kernel
beats from the NPU on its west edge, and sends 40-bit beats of four pixels to
the frame writer on its east edge. These three ports are AXI4-Stream on
core_clk. Software reaches its registers over a 32-bit AXI4-Lite port on
cfg_clk at the south edge. This document gives what you see at the ports, in
enough detail to verify the block from it. The design behind it is described
in the specification.

Everything here holds for release 5.0 at 1.2 GHz, in both its parts. Release
2.2 at 1.0625 GHz, which is not built with the frame-start rule of Frame
starts while resynchronizing, differs in its clock periods and at core resets.
It takes beats while resynchronizing as it does otherwise, its fill_tready and
kern_tready are high in the first cycle after a core reset, and repeated core
resets can pair the kernels of one frame with the tiles of another without a
flag.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - 833 ps (1.2 GHz), 941 ps (1.0625 GHz) in release 2.2
   * - cfg_clk
     - in
     - 1
     -
     - 1,666 ps, 1,882 ps in release 2.2, divided from core_clk outside the
       block, rising edges on every second rising edge of core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - Reset of the core_clk domain, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - Reset of the cfg_clk domain, active low
   * - fill_tvalid, fill_tready
     - in, out
     - 1, 1
     - core_clk
     - Tile fill handshake
   * - fill_tdata
     - in
     - 256
     - core_clk
     - Block of 2 rows by 12 pixels
   * - fill_tlast
     - in
     - 1
     - core_clk
     - Last beat of a tile's fill
   * - fill_tuser
     - in
     - 3
     - core_clk
     - [0] first tile of a frame, [2:1] frame number modulo 4, both read on
       the first beat of each tile only. fill_tuser[0] must be 0 on every
       other beat of a tile, because after a core reset the block takes the
       first beat it receives as the first beat of a tile
   * - kern_tvalid, kern_tready
     - in, out
     - 1, 1
     - core_clk
     - Kernel handshake
   * - kern_tdata
     - in
     - 192
     - core_clk
     - Kernels, offsets and weight of one pixel
   * - kern_tlast
     - in
     - 1
     - core_clk
     - Last kernel beat of a tile
   * - kern_tuser
     - in
     - 3
     - core_clk
     - [0] first kernel beat of a frame, [2:1] frame number modulo 4, on every
       beat
   * - out_tvalid, out_tready
     - out, in
     - 1, 1
     - core_clk
     - Pixel output handshake
   * - out_tdata
     - out
     - 40
     - core_clk
     - Four pixels, pixel 0 (leftmost) in bits 9:0
   * - out_tlast
     - out
     - 1
     - core_clk
     - Beat holds the last pixel of a tile
   * - out_tuser
     - out
     - 2
     - core_clk
     - [0] beat holds the first pixel of a frame, [1] beat holds the last
       pixel of a frame
   * - axil_awvalid, axil_awready, axil_awaddr
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - Write address
   * - axil_wvalid, axil_wready, axil_wdata, axil_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - Write data
   * - axil_bvalid, axil_bready, axil_bresp
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - Write response, always OKAY
   * - axil_arvalid, axil_arready, axil_araddr
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - Read address
   * - axil_rvalid, axil_rready, axil_rdata, axil_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - Read data, always OKAY
   * - scan_en
     - in
     - 1
     -
     - Scan enable and test enable of every clock gate, from release 2.0
       also of the SRAM clock gates, 0 in functional mode
   * - scan_mode
     - in
     - 1
     -
     - Reset bypass for test, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     -
     - Scan chains, inserted by the flow. scan_out is 0 while scan_en is 0

In functional mode every output is driven by a flop, or by a flop ANDed with a
reset copy, and no input reaches an output through logic alone. The exceptions
are test paths. scan_out[i] is the last flop of chain i ANDed with scan_en, and
with scan_mode at 1 the reset inputs reach the handshake outputs through their
reset gates. out_tdata, out_tlast and out_tuser are 0 in every cycle in which
out_tvalid is 0. axil_rdata and axil_rresp are 0
in every cycle in which axil_rvalid is 0, and axil_bresp is always 0. The
testbench checks these rules in every cycle.


Beat formats
============

Fill beats
----------

A fill beat holds a block of 2 rows by 12 pixels. Pixel j of the upper row is
in fill_tdata[10j+9:10j] and pixel j of the lower row in
fill_tdata[120+10j+9:120+10j]. Bits 255:240 are ignored.

The beats of a tile's fill alternate between the frames, frame A first, then
step through the 9 blocks of a row pair from left to right, then through the
row pairs from top to bottom. Beat k of the tile whose first pixel is at (X, Y)
therefore holds:

* frame k mod 2 (0 is frame A),
* block b = (k / 2) mod 9, covering columns X−24+8b to X−13+8b,
* row pair p = k / 18, covering rows Y−18+2p and Y−17+2p.

A full tile has 468 beats (row pairs 0 to 25) and a tile of a short tile row
396 beats (row pairs 0 to 21). fill_tlast marks the last beat of every tile,
and the beat after it is beat 0 of the next tile. The block reads fill_tuser on
beat 0 only. A tile with the wrong number of beats is taken whole and reported
at its start (see Framing errors).

Kernel beats
------------

The NPU sends one kernel beat for each output pixel, in the order of the
pixels: tiles in raster order across the frame, pixels in raster order within
a tile.

============  ========================================================
Bits          Field
============  ========================================================
39:0          Vertical kernel of frame A, tap t in bits 8t+7:8t, tap 0
              is the top row
79:40         Horizontal kernel of frame A, tap 0 (left column) in 47:40
119:80        Vertical kernel of frame B
159:120       Horizontal kernel of frame B
165:160       dx of frame A
171:166       dy of frame A
177:172       dx of frame B
183:178       dy of frame B
191:184       w, the weight of frame A
============  ========================================================

Taps are signed with 6 fraction bits, offsets are signed and clamped to −16 to
+16, and w is unsigned. kern_tlast marks the beat of a tile's last pixel, and
kern_tuser[0] the beat of a frame's first pixel.

Output beats
------------

An output beat holds four consecutive pixels of one tile row (x = 4m to
4m + 3), with pixel k in out_tdata[10k+9:10k]. Beats follow the order of the
pixels, so a full tile gives 128 beats and a tile of a short tile row 64.
out_tlast is 1 on the beat that holds the tile's last pixel, out_tuser[0] on
the beat that holds the frame's first pixel and out_tuser[1] on the beat that
holds the frame's last pixel.


Stream handshakes
=================

All stream outputs are registered. fill_tready, kern_tready and out_tvalid are
each their flop ANDed with the reset copy of their edge, so they are 0 while
the core is in reset (see Resets). The block keeps an internal phase that is 0
in the first cycle after a core reset ends and toggles every cycle.

Tile fill
---------

The fill port is a two-entry skid buffer. Outside resynchronization (see
Frame starts while resynchronizing), fill_tready is 0 in a cycle exactly when
both entries hold a beat, so the port can take a beat in every cycle while the
block keeps up. Both entries fill in two cases:

* The loader waits for a free tile buffer, which happens when the frame cache
  runs a whole tile ahead.
* The loader writes frame A in phase 1 and frame B in phase 0, so after an odd
  number of cycles without a beat it waits one cycle to fall into step with the
  phase. When beats then come back to back, fill_tready is 0 for one cycle.

Tile n+1 is filled while tile n is read, and it must be complete before the
first pixel of tile n+1 is issued. To keep two cycles per pixel, the frame
cache must therefore sustain the rates below. They count every cycle, the
cycles with fill_tready at 0 included.

==================  ======================================  ==================
Tile being filled   Beats and time                          Rate
==================  ======================================  ==================
Full tile           468 beats in 1,024 cycles               0.46 beats a cycle
Short tile          396 beats in 512 cycles, less the       0.78 beats a cycle
                    release and write cycles
==================  ======================================  ==================

The frame cache must make up a cycle in which fill_tready held it by sending
two beats back to back later. A frame cache that offers more than 0.78 beats a
cycle in the cycles in which it is free, but loses every cycle in which it is
held, can fall below the short tile's rate, and the output then stops at every
short tile.

Note that tile 0 of a frame that follows a short tile row is filled while the
last, short tile of the previous frame is read, so it needs its 468 beats in
about 512 cycles. A slower fill there only delays the first pixels of the new
frame.

Kernel
------

Outside resynchronization, kern_tready is 0 in a cycle exactly when the port
register holds a beat at the start of that cycle and either the cycle is in
phase 0 or the kernel queue holds 128 beats. The queue takes the register's
beat only in phase-1 cycles.
As a result, a beat taken at the end of a phase-1 cycle is always followed by a
cycle with kern_tready low, and the port takes at most one beat in each
phase-1 cycle and the phase-0 cycle after it. From an idle port, a beat can be
taken in a phase-0 cycle and another in the next cycle. The sequencer uses one
beat every two cycles.

Frame starts while resynchronizing
----------------------------------

From a core reset or a framing error up to the next frame start, the block
discards the beats of one stream while it keeps the other's frame start (see
Framing errors). In that time each port holds its tready at 0 in front of every
beat that could start a frame, which is the first beat after a core reset and
the beat after every beat with tlast. The port looks at the offered beat for
one cycle and then decides, and it decides again in every cycle while the beat
waits. A beat without the frame-start flag is taken, so it is taken in the
third cycle in which it is offered at the earliest, after at least two cycles
with tready at 0. A frame start of frame s is taken only when one of these
holds:

* The other stream's frame start already waits in the block for a partner.
* The other stream's next start N is known, and s is not N + 1 (modulo 4).

Otherwise tready stays at 0. While tready is held at 0 in this way, a kernel
beat already in the port register still moves into the queue at the next
phase-1 cycle in which the queue has room, and each beat that a port takes
enters the block once, so the kernel stream holds 129 beats here as well.

The next start of a stream is the frame number of
the first frame start that the block has not taken from it, and the port
follows it from the last beat that it has seen, taken or waiting. A beat of
frame p without the frame-start flag, or a taken frame start of frame p, gives
p + 1. A frame start of frame s that waits gives s. Every kernel beat shows the
kernels' next start. The fill shows its own on the first beat of a tile only,
and after a core reset only on a beat with fill_tuser[0] = 1 or on a beat after
fill_tlast, because the first beat that the block receives may lie inside a
tile. After a core reset a stream's next start is unknown until it has shown
it.

The rule never lets a stream take a start that would put it two frames ahead
of the other (see Core reset alone). For the frame cache and the NPU it means:

* After a core reset, fill_tready stays at 0 in front of tile 0 of a frame until
  the NPU has offered a kernel beat, so tile 0 of the first frame after a core
  reset is not loaded before that.
* After a core reset, kern_tready stays at 0 in front of the first kernel beat
  of a frame until the frame cache has offered the first beat of tile 0 of a
  frame or the first beat after a fill_tlast.
* A frame start one frame ahead of the other stream's next start waits until
  the other stream's start has been taken.
* Each source must offer its beats without waiting for the block to take the
  other's.

Pixel output
------------

The output packer holds up to four beats and shows the oldest on the port.
out_tvalid rises in the cycle after the beat's last pixel leaves the blender,
and it stays high with the beat unchanged until out_tready is high at a rising
edge. When more beats wait, the next one is shown in the cycle after that edge.
In steady state a beat leaves every eight cycles. The sequencer issues the first
pixel of a beat only when one of four credits is free, so every pixel in flight
has room. While out_tready is low, issue stops and the kernel queue and the tile
buffers fill, and then kern_tready and fill_tready fall. No data is lost.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 50 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ID
     - RO
     - Identification, with 0x465243 in bits 31:8 and the metal revision
       in bits 7:0
     - 0x46524302
   * - 0x04
     - FRAME_SIZE
     - RW
     - WIDTH in bits 11:0 (bits 4:0 read 0), HEIGHT in bits 27:16 (bits 18:16
       read 0), the size for the next frame start
     - 0x08700F00 (3840 by 2160)
   * - 0x08
     - ACTIVE_SIZE
     - RO
     - Size that the running frame took, in the layout of FRAME_SIZE
     - 0x08700F00 after a core reset
   * - 0x0C
     - STATUS
     - W1C, RO
     - Sticky flags, write 1 to clear: [0] ERR_FILL_COUNT, [1] ERR_FILL_USER,
       [2] ERR_KERN_LAST, [3] ERR_KERN_USER, [4] ERR_FRAME_NUMBER,
       [5] ERR_CONFIG, [9] FRAME_DONE. Read only: [8] PENDING, a
       FRAME_SIZE write not yet committed
     - 0
   * - 0x10
     - FRAME_COUNT
     - RW
     - Number of frame starts, saturating at 2\ :sup:`32` − 1
     - 0

Release 2.1 reads ID as 0x46524301 and has no FRAME_DONE, so its STATUS bit 9
reads 0. Releases 2.2 and 3.0 read the same ID, so software cannot tell the
speed grades apart by it.

Unlisted bits read 0. Address bits 1:0 are ignored, and other addresses read 0.
Writes to them and to read-only registers are ignored. Every access gets OKAY.
A byte lane whose strobe is 0 is not written, and in STATUS it clears nothing,
so the error flags are cleared with wstrb[0] and FRAME_DONE with wstrb[1].
A write to FRAME_SIZE sets PENDING and counts toward the sequence number
whatever its strobes are. A write to FRAME_COUNT clears it whatever its strobes
are.

FRAME_SIZE keeps width and height in steps of 32 and 8, so a width written as
1000 reads back as 992. A frame start takes the size only if the width is 32 to
3840, the height 8 to 2160 and the frame holds at least three tiles of 32 by 16
(a short last tile row counts as a row of tiles). The rule on tiles was
introduced in release 1.1. It refuses a width of 32 with a height of 8 to 32
and a width of 64 with a height of 8 or 16, so the smallest frames taken are
32 by 40, 64 by 24 and 96 by 8. For a refused size ERR_CONFIG is set and the
frame runs at the size of the previous one, which ACTIVE_SIZE keeps showing.

Frame done
----------

FRAME_DONE is set by the last beat of every frame, the beat with
out_tuser[1] = 1, at the core_clk edge at which out_tvalid and out_tready are
both 1. The closing beat of a frame that an error ends sets it too (see Framing
errors). A frame that an error ends before any of its pixels is issued sends
no closing beat and leaves FRAME_DONE as it was.

The flag follows the beat by one or two core_clk cycles. Call edge t the
core_clk edge that takes the beat.

=====  ===================================================================
Edge   Event
=====  ===================================================================
t      The beat is taken, and the block registers the handshake
t + 1  FRAME_DONE is set if t + 1 is a cfg_clk edge
t + 2  FRAME_DONE is set if t + 2 is a cfg_clk edge
=====  ===================================================================

FRAME_DONE is therefore set at the first cfg_clk edge after edge t, and a read
that loads rdata at that edge still returns the value before it. No frame end
is lost, whichever core_clk cycle of a cfg_clk cycle takes the beat, and a
clear written in the same cfg_clk cycle as the beat leaves the flag set.

FRAME_DONE is a cfg_clk flag like the error flags. A configuration reset clears
it, and a frame end during that reset is not recorded. A core reset leaves it
as it was, and a last beat that the port took before the core reset still sets
it.

Commit and PENDING
------------------

A frame start happens when the sequencer takes the first kernel beat of a frame
together with its tile 0 and both carry the same frame number. At a frame
start the core copies FRAME_SIZE when PENDING is 1, and at the first frame
start after a core reset in any case. The copy uses FRAME_SIZE and PENDING as
they stood one core_clk cycle before the frame-start decision. ACTIVE_SIZE
changes at the copy. PENDING is set at the edge that writes FRAME_SIZE and
cleared at the cfg_clk edge that sees the commit of the latest write, a few
cycles after the copy, also when the size is refused. FRAME_COUNT counts every
frame start, also one whose pixel 0 then fails a check. A start refused with
ERR_FRAME_NUMBER is not a frame start. It is not counted and does not use up
the copy after a core reset.


AXI4-Lite timing
================

awready, wready and arready are high while their channel is idle. Write address
and write data may arrive in either order or together, and each is taken at the
edge at which its valid and ready are both high. Its ready is then low until
the write response has been taken. The register is written at the first cfg_clk
edge after both have been taken, and bvalid rises at that edge.

A read address is taken at the edge at which arvalid and arready are both high,
and arready is then low until the read data has been taken. At the next edge
rdata is loaded with the value of the register before that edge, and rvalid
rises. Reads and writes proceed independently.

=====  ==============================================  ========================================
Edge   Write                                           Read
=====  ==============================================  ========================================
e0     Address and data taken, awready and wready      Address taken, arready falls
       fall
e1     Register written, bvalid rises                  rdata loaded, rvalid rises
e2     Response taken (bready high), bvalid falls,     Data taken (rready high), rvalid falls,
       awready and wready rise                         arready rises
e3     Next address and data can be taken              Next address can be taken
=====  ==============================================  ========================================

A write or a read therefore takes at least three cfg_clk cycles.


Requests that meet
==================

Wherever two requests can meet on one register or resource, the outcome is
fixed as below, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A FRAME_SIZE write at a cfg_clk edge from one core_clk cycle before
       the frame-start decision up to the commit
     - The copy takes the older size. PENDING stays 1, and the next frame
       start takes the new size. No write is lost.
   * - A STATUS clear and the event of the same flag at one cfg_clk edge
     - The event wins, and the flag stays set.
   * - A STATUS clear of one flag and the event of another
     - Independent.
   * - A FRAME_DONE clear and a last beat of a frame taken in either core_clk
       cycle of the cfg_clk cycle that writes the clear
     - The beat wins, and FRAME_DONE stays set (see Frame done).
   * - A read and a write of one register at one edge (the edge that loads
       rdata is the edge that writes the register)
     - The read returns the value before the write.
   * - A read and an event at one edge
     - The read returns the value before the event.
   * - A FRAME_COUNT write and a frame start at one edge
     - FRAME_COUNT becomes 1.
   * - Write address before, after or with write data
     - Same outcome, the order is free.
   * - A read and a write of different registers
     - Independent, the order is free.
   * - Fill writes and pixel reads of one bank
     - Never in one cycle, because each bank is written in one phase and read
       in the other. A tile buffer is not written before its tile has been
       released, 4 cycles after its last pixel is issued.
   * - Kernel queue writes and reads
     - Never in one cycle, because the queue is written in phase 1 and read in
       phase 0. A beat written in a phase-1 cycle can be read in the next
       cycle.
   * - A fill or kernel beat at the edge at which the core reset reaches the
       logic
     - Not taken, because the ready is already 0 (see Resets).


Resets
======

Each reset input passes through a synchronizer of two flops and then into copy
flops, so both its assertion and its release act three rising edges late on
their own clock. Call edge 1 the first rising edge of the clock that samples
the reset input at its new level (the first or second edge after the input
changes).

* When the reset is asserted, the handshake outputs of that domain are 0 from
  edge 3 on, and edge 4 is the first edge at which the logic is reset. A
  transfer at edge 3 or earlier is taken and then dropped by the reset.
* When the reset is released, the handshake outputs follow their flops again
  from edge 3. In the cycle after edge 3, the first cycle after the reset,
  awready, wready and arready are high in the cfg domain, and an access
  offered in that cycle is taken at edge 4. In the core domain fill_tready and
  kern_tready are 0 in that cycle and the next, because each port looks at its
  first beat before it takes it (see Frame starts while resynchronizing). A
  beat offered from the first cycle after the reset is taken at edge 6 at the
  earliest.

A reset acts only while its clock runs.

Core reset alone
----------------

fill_tready, kern_tready and out_tvalid are 0 from edge 3 of the assertion to
edge 3 of the release. A beat that was on the output without being taken is
withdrawn. Every fill beat, kernel beat and pixel inside the block is dropped.
The AXI4-Lite port goes on working, and FRAME_SIZE, STATUS and FRAME_COUNT keep
their values. ACTIVE_SIZE reads 3840 by 2160 from the reset until the first
frame start after it, which commits FRAME_SIZE even when PENDING is 0.

After the reset the block discards kernel beats and tiles until both streams
offer the start of a frame, and a tile whose first beats the reset dropped is
discarded. Each port takes a frame start only under the rule of Frame starts
while resynchronizing, so no frame start is taken from a stream until the
other stream has shown its position. If the streams offer different frames,
the older start is discarded and ERR_FRAME_NUMBER is set. No output beat is
sent for a frame that began before the reset.

When both sources go on after the reset with the beats that follow the ones
the block took, the kernels of a frame only ever meet the tiles of the same
frame, after any sequence of core resets and at any source rates. A frame that
one stream has lost is discarded from the other, and output resumes with the
first frame that both deliver.

An event decided in the last cycle before the core logic enters reset (a frame
start or a framing error) may be missed by FRAME_COUNT and STATUS, because its
pulse is cut to one core cycle. FRAME_DONE is not affected, because the
registers that carry its event have no reset and the port takes no beat while
the core is in reset.

Configuration reset alone
-------------------------

awready, wready, arready, bvalid and rvalid are 0 from edge 3 of the assertion
to edge 3 of the release, and an access in progress is dropped without a
response. A write is in progress once its address or its data has been taken.
The block forgets both halves, so the master must withdraw the half that it
still offers and issue the whole write again after the release. A half that
is still offered is taken after the release and joined to the next access.
FRAME_SIZE, STATUS, PENDING and FRAME_COUNT return to their reset values. The
stream ports keep running, and the frame size in use does not change, because
no commit follows from the reset. Events during the reset are not recorded.


Framing errors
==============

The block checks every tile and every kernel beat against the frame it is
issuing. An error is seen at the ports in three ways:

* its flag is set in STATUS,
* if any pixel of the frame has been issued, a closing beat ends it,
* the rest of the frame is not sent, and the block discards kernel beats and
  tiles until both streams offer the start of a frame.

The closing beat completes the partial beat with zero pixels, or is four zero
pixels if no beat was partial. It has out_tlast = 1 and out_tuser[1] = 1, and
out_tuser[0] = 1 if it holds the frame's first pixel, and it sets FRAME_DONE
like the last beat of a whole frame.

While discarding, the block goes on taking beats, but a tile costs time however
few beats it has. Every tile that fill_tlast closes holds a tile buffer until 4
cycles after it is discarded, about 10 cycles in all, and the two buffers take
turns, so the block takes at most one discarded tile every 5 cycles. fill_tready
is also 0 for two cycles in front of the first beat of every tile (see Frame
starts while resynchronizing). Tiles of their planned length are therefore
taken at full rate but for those two cycles, and only tiles of one or two beats
also wait for a tile buffer.

=================  ==============================================================
STATUS flag        Set when
=================  ==============================================================
ERR_FILL_COUNT     A tile does not have 468 beats (396 in a short tile row) when
                   the block reaches its first pixel
ERR_FILL_USER      A tile after the first of a frame has fill_tuser[0] = 1 or
                   another frame number, or the first tile after a frame has
                   fill_tuser[0] = 0
ERR_KERN_LAST      kern_tlast differs from "last pixel of the tile"
ERR_KERN_USER      kern_tuser[0] differs from "first pixel of the frame", or
                   kern_tuser[2:1] from the frame's number
ERR_FRAME_NUMBER   At a frame start, the kernel beat and tile 0 carry different
                   frame numbers
ERR_CONFIG         A frame start refused FRAME_SIZE (see Registers)
=================  ==============================================================

At the first pixel of a tile after tile 0, the tile is checked first, whether
or not the kernel beat of that pixel has arrived. A tile that fails sets
ERR_FILL_COUNT, ERR_FILL_USER or both and ends the frame. The kernel beat of
that pixel is then not checked, and you see no kernel flag for it even when it
is wrong as well (kern_tlast = 1, kern_tuser[0] = 1 or another frame number).
The beat is discarded with the rest of the frame unless it carries the
frame-start flag.

A beat or tile with the frame-start flag that arrives too early is not
discarded. It starts the next frame, so a source that starts a frame early
loses only the rest of the frame before it. One error can set several flags.
The specification, section Framing, gives which flags are set together and
which heads are kept and which are discarded for each error.
