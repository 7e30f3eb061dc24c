==============================
Futtsu-FRC sampler
==============================

The sampler (``frc_sampler``) computes each pixel of an interpolated frame
from its two neighbor frames. Frame A is the earlier neighbor and frame B the
later one. For every output pixel the NPU sends one kernel beat, which holds a
vertical kernel, a horizontal kernel and an integer offset for each frame, and
one blend weight. The sampler reads a window of each frame at the pixel's
position moved by that frame's offset, filters it separably and blends the two
results into one 10-bit pixel.

The block is hardened flat on ASAP7 with eight SRAM macros. Release 3.1 runs on
core_clk at 1.2 GHz (833 ps) and delivers one pixel every two cycles, so a 3840
by 2160 frame takes 13.8 ms against the input period of 16.7 ms. It is the
faster speed grade of release 2.2, which runs at 1.0625 GHz (see Speed grades).
The picture processor carries two instances, one for luma and one for the two
quarter-size chroma planes in turn. The ports, beat formats and registers are
defined in the interface document, and the hand-off to the chip in the
integration notes. From release 4.0 the block comes in two parts, the
standard part of release 3.1 and a compact part for a lower slot, with the
same function and ports (see Parts).


Tiles and the fill
==================

Output is produced in tiles of 32 columns by 16 rows, with pixels in raster
order within a tile and tiles in raster order across the frame. The frame
width is a multiple of 32 from 32 to 3840 and the height a multiple of 8 from 8
to 2160, and Configuration gives the smallest frames that are taken. When the
height is an odd multiple of 8, the last tile row is 8 rows tall, so a 1080-row
chroma plane has 67 full tile rows and one short one.

Offsets are clamped to ±16 in each direction, so the tile whose first pixel is
at (X, Y) can read rows Y−18 to Y+33 and columns X−18 to X+49 of each frame.
The frame cache sends this area as blocks of 2 rows by 12 pixels on an 8-column
grid. A full tile's fill has 26 row pairs (rows Y−18 to Y+33) by 9 blocks
(first columns X−24 to X+40) for each of the two frames, which is 468 beats. A
tile of a short tile row reaches rows Y−18 to Y+25 only, so its fill stops
after 22 row pairs, which is 396 beats. The order of the beats is given in the
interface document, section Fill beats. Blocks that lie partly outside the
picture carry the frame cache's edge extension and are treated like any other
block.

The sampler keeps two tiles in its banks. Tile n+1 is filled while tile n is
read, as long as the frame cache keeps up the fill rate given in the interface
document.


Units
=====

=====================  ========================  ================================================
Unit                   Module                    Function
=====================  ========================  ================================================
Fill port              frc_fill_port             Two-entry skid buffer at the north edge, the
                                                 fill's next start and its frame-start rule
Tile loader            frc_tile_loader           Counts fill beats, writes each block into its
                                                 bank, closes a tile buffer at fill_tlast with its
                                                 beat count, frame-start flag and frame number
Bank pairs (3)         frc_bank_pair             Banks Ai and Bi, frame select,
                                                 column shift and channel register
Kernel port            frc_kernel_port           Input register and kern_tready at the west edge,
                                                 the kernels' next start and their frame-start
                                                 rule
Kernel queue           frc_kernel_queue          128 kernel beats in two 64x256 macros, even
                                                 entries in one and odd entries in the other
Sequencer              frc_sequencer             Pixel, tile and frame position, issue of one pixel
                                                 every two cycles, framing flags and checks, tile
                                                 release and the configuration commit
Address unit           frc_address_unit          Clamps the offsets, computes bank addresses, row
                                                 rotation, row parity and column shift
Row select             frc_row_select            Rotates the three shifted bank words into row
                                                 order and keeps the window's rows
Vertical filter        frc_vertical_filter       One vertical product for each window column
Horizontal filter      frc_horizontal_filter     One horizontal product of the vertical results
Blender                frc_blender               Blends the two results, rounds once and clamps
Output packer          frc_output_packer         Four pixels to a beat with their framing flags,
                                                 four-beat output FIFO at the east edge, frame-end
                                                 event
Registers              frc_registers             AXI4-Lite slave on cfg_clk, pending
                                                 configuration, status and frame counter
=====================  ========================  ================================================

The SRAMs, clock gates and reset synchronizers sit behind wrappers:
frc_sram_256x256 (fakeram7_256x256), frc_sram_64x256 (fakeram7_64x256),
frc_clock_gate (ICGx1_ASAP7_75t_R) and frc_reset_sync. From release 2.0 each
SRAM wrapper also gates its macro's clock (see SRAM clock gating). The
parameter TAPS sets the taps per direction. The block is built with TAPS = 5,
and the RTL also supports 4. The kernel beat keeps five taps in either case.

The gather is split between the bank pairs and the row select. Each bank pair
shifts its two rows to the window columns before the data leaves the pair, so
300 bits reach the center every cycle instead of 768. Rotating after the shift
gives the same window because all rows share one shift.


Number formats and arithmetic
=============================

Pixels are unsigned 10-bit values. Coefficients are signed 8-bit values with 6
fraction bits. Offsets dx and dy are signed 6-bit values, clamped to −16 to
+16 (−32 to −17 become −16, and +17 to +31 become +16). The weight w is an
unsigned 8-bit value and gives frame A the share w/256 and frame B the share
(256 − w)/256.

For frame F with the clamped offset (dx, dy), the pixel at (x, y) of its tile
(x from 0 to 31, y from 0 to 15) uses the window whose first row is
r = y + dy + 16 and whose first column is c = x + dx + 22, counted from the
first row and column of the tile's fill. The window pixel P[i][j] is fill row
r + i and fill column c + j, for i and j from 0 to TAPS − 1. With v the
vertical and h the horizontal kernel of F:

=====================================================  =======  =============
Value                                                  Width    Largest value
=====================================================  =======  =============
V[j] = Σ v[i] · P[i][j], over i                        21 bits  21 bits
H = Σ h[j] · V[j], over j                              32 bits  30 bits
blend = 256 · HB + w · (HA − HB)                       42 bits  38 bits
pixel = clamp((blend + 2\ :sup:`19`) >> 20, 0, 1023)   10 bits
=====================================================  =======  =============

All values are signed until the clamp, and the shift is arithmetic. The blend
carries 20 fraction bits (6 from each kernel and 8 from the weight), and
nothing is rounded or truncated before the final round half up. HA and HB are
the horizontal results of frames A and B, and the form with one multiplier
equals w · HA + (256 − w) · HB. With TAPS = 4, tap 4 of each kernel is
ignored and the window is 4 by 4 at the same origin.


Banking and addresses
=====================

Each frame has three banks of 256 words of 256 bits. Row pair p of a tile's
fill (0 to 25) is stored in bank p mod 3 of its frame, at word
128 · h + 9 · (p div 3) + b, where b is the block (0 to 8) and h the tile
buffer. Words 81 to 127 of each half are unused. Bits 255:240 of a fill beat
are dropped at the fill port, and the macros' data inputs 255:240 are tied
to 0.

Every tile that fill_tlast closes takes the next tile buffer, also a tile that
the sequencer later discards. The loader counts the beats of a tile in 9 bits,
which saturate at 511, and beats from 468 on are counted but not written, so a
tile that runs on without fill_tlast cannot overwrite the other buffer.

The window of a pixel covers row pairs r div 2 to r div 2 + 2, one in each
bank, and block c div 8 of each. Each bank pair shifts both rows of its word by
c mod 8 pixels, and the row select rotates the three words by (r div 2) mod 3
and drops the first row when r is odd.

A free-running phase bit splits the cycles. It is 0 in the first cycle after
the core reset ends and toggles every cycle. The banks of frame A are read in
phase 0 and written in phase 1, and those of frame B the other way round.
Because the fill alternates frames, the loader can still write one beat every
cycle, and no bank is ever read and written in one cycle. The kernel queue is
written only in phase 1 and read only in phase 0, so its macros see no
collision either.

A tile buffer is released 4 cycles after the last pixel of its tile is issued
(or 4 cycles after the sequencer decides to discard it), so no read of it is
outstanding when the loader writes the next tile into it.


Pipeline and latency
====================

The pipeline never stalls. The sequencer reads the kernel queue in a phase-0
cycle and issues the pixel in the following cycle when three conditions hold:
its tile is resident, its kernel beat is at the head of the queue, and, if the
pixel starts an output beat, one of the four output credits is free. Frame A of
the pixel enters the banks in one cycle and frame B in the next. The latency is
counted from the edge that accepts a kernel beat to the edge at which its
output beat is taken, with the tile resident, the queue empty, kernel beats at
one every two cycles and out_tready high.

The table gives the edge, counted from the accepting edge, at which the last
register of each stage takes the last pixel of an output beat. The edges are
traced from the latency run of the testbench on the RTL of release 1.0 (run
latency1). The queue is written only in phase 1, so a beat accepted in a
phase-0 cycle is written at the next edge and a beat accepted in a phase-1
cycle one edge later. The last two columns give
the edges for these two cases.

======================================  ===========================  =======  =======
Stage                                   Register or macro            Phase 0  Phase 1
======================================  ===========================  =======  =======
Kernel beat accepted                    Kernel port register         0        0
Queue write in phase 1                  Kernel queue macro           1        2
Queue read in phase 0                   Kernel queue macro           2        3
Issue in phase 1                        Address unit request         3        4
Bank read of frame A                    Bank macros                  4        5
Frame select and column shift           Shifted rows of each pair    5        6
Row rotate and select                   Window register              6        7
Vertical filter                         Two pipeline registers       8        9
Horizontal filter of frame A            Two pipeline registers       10       11
Horizontal filter of frame B            Filtered value               11       12
Blend and round                         Rounded sum                  12       13
Clamp                                   Pixel register               13       14
Pack                                    Output head register         14       15
Output beat taken                       out_tvalid and out_tready    15       16
======================================  ===========================  =======  =======

The first pixel of an output beat waits in the packer for the three pixels
after it, whose kernel beats arrive 2, 4 and 6 cycles after its own. Its
latency is therefore 21 cycles for beats accepted in phase 0 and 22 for beats
accepted in phase 1, and the latency of the block is 22 cycles. A kernel beat
that arrives later than one every two cycles within an output beat adds its
delay to the first pixel of that beat.

The specification's limit is 26 cycles. No unit takes any of the 4 spare
cycles. For the 1.2 GHz core clock the address unit, both filters and the
blender were re-timed within their stages and no register stage was added, so
the edges in the table still hold and the latency run measures 23 cycles, as
before. The latency that the testbench measures is given in Verification.

Each filter registers its products alone in its first stage and adds all taps
in its second. The vertical filter multiplies each pixel by the low and the high
four bits of its tap, and the second stage adds both halves. The horizontal
taps and the blender's factor reach their multipliers as radix-4 digits, which
the stage before recodes. The blender's factor is w for frame A and 256 − w for
frame B, so the rounded sum adds one product and the rounding constant to
w · HA. The address unit forms the addresses of both frames when the pixel
issues and holds frame B's for one cycle.


Framing
=======

The sequencer computes the framing flags of each pixel when it issues the
pixel, from the geometry of that pixel's own frame. They mark the first pixel
of the frame, the last pixel of its tile and the last pixel of the frame. The
flags travel with the pixel to the packer, which sets out_tlast and out_tuser
from them. A frame of one size followed by a frame of another is therefore
framed correctly even though the loader, the sequencer and the packer are at
different frames. This
follows the rule of isp_crop: Architecture, section 6, where the packet flags
are functions of the pixel position.

Frame numbers
-------------

Both streams carry the frame number modulo 4: fill_tuser[2:1] on the first beat
of each tile and kern_tuser[2:1] on every kernel beat. The sequencer checks
every kernel beat and every tile against the number of the running frame. At a
frame start it compares the number of the kernel beat with that of the tile.
When they differ, the older stream's head is discarded. With
d = (tile number − kernel number) mod 4, the kernel beat is discarded when d is
1 or 2 and the tile when d is 3. The rule is exact because the two heads are
never more than one frame apart (see Distance between the streams), so d is 3,
0 or 1. The two streams therefore meet again at the next frame that both
deliver, and after a reset or an error the kernels of one frame are not paired
with the pixels of another.

Distance between the streams
----------------------------

The next start of a stream is the frame number of the first frame start that
the block has not taken from that source. After a core reset both sources go
on with the beats that follow the ones the block took, so a reset does not move
either next start. RESYNC discards the rest of a frame whose start a reset
dropped, and that frame is lost to its stream.

In RUN and WAIT_FRAME each stream holds at most one frame start beyond the
running frame, so the two next starts differ by at most one frame:

========  ==========================================  ===========================
Stream    What the block holds                        Smallest frame taken
========  ==========================================  ===========================
Fill      Two tile buffers and the two skid beats     Three tiles
Kernel    129 beats, 128 in the queue and one in the  768 beats (96 by 8)
          port register
========  ==========================================  ===========================

In RESYNC the ports take a frame start only under the rule of Sequencer
states, which never lets a stream take a start that would put its next start
two frames ahead of the other's. The two next starts therefore differ by at
most one frame at every moment, and any core reset leaves them so. The heads
that the sequencer compares differ by at most one frame as well, which the rule
of Frame numbers decides exactly. With sources that go on after a reset with
the beats that follow the ones the block took, the kernels of a frame only ever
meet the tiles of the same frame, after any sequence of core resets and at any
source rates. A frame that one stream has lost is discarded from the other, and
output resumes with the first frame that both deliver after the last reset.

The bound for the fill needs frames of at least three tiles. With frames of
one or two tiles, the tile buffers and the skid can hold the starts of two
later frames, so the block refuses those sizes (see Configuration).

Sequencer states
----------------

The sequencer is in one of three states:

* RUN, while a frame is being issued,
* WAIT_FRAME, after the last pixel of a frame,
* RESYNC, after a core reset or an error.

In RUN each kernel beat must have kern_tuser[0] equal to "first pixel of the
frame", kern_tlast equal to "last pixel of the tile" and the running frame
number. At the first pixel of every tile after the first, the tile must have a
beat count of 468 (396 in a short tile row), fill_tuser[0] = 0 and the running
frame number. The tile is checked as soon as it is resident and an output
credit is free, whether or not its first kernel beat has arrived. In WAIT_FRAME
the next kernel beat and the next tile must each carry the frame-start flag,
and each is checked as soon as it is present. In RESYNC, kernel beats and
tiles without the frame-start flag are discarded without an error.

In RUN and WAIT_FRAME the ports take beats as their buffers allow. In RESYNC
each port stops in front of every beat that could start a frame, which is the
first beat after a core reset and the beat after every beat with tlast
(kern_tlast or fill_tlast). There it holds tready low, registers the offered
beat's tvalid and tuser, and decides in the next cycle and in every cycle after
it while the beat waits:

* A beat without the frame-start flag is taken.
* A frame start of frame s is taken if the other stream's head in the
  sequencer is a frame-start candidate that waits for a partner, or if the
  other stream's next start N is known and s ≠ N + 1 (mod 4).

A beat in front of which a port stops is taken in the third cycle in which it
is offered at the earliest, after two cycles with tready low. Each port follows
its stream's next start from the last beat that it has seen, taken or waiting
at the port. A beat of frame p without the frame-start flag, or a taken frame
start of frame p, gives p + 1, and a waiting frame start of frame s gives s.
Kernel beats carry the frame number on every beat. Fill beats carry it only on
the first beat of a tile, and the first fill beat after a core reset may lie
inside a tile, so that beat gives the position only when it carries the
frame-start flag. After a core reset the next start is unknown until the stream
has shown it, and no frame start is taken from the other stream before then.
The first condition only matters for sources that break the framing. It keeps
the block from waiting without end when one stream's start is held in the
sequencer and the other's would be refused by the second.

When both the kernel head and the tile head carry the frame-start flag, in
WAIT_FRAME or RESYNC, their frame numbers are compared. When they differ,
ERR_FRAME_NUMBER is set and the older head is discarded. This is not a frame
start, so nothing is committed or counted. When the numbers are equal, the
frame starts as soon as an output credit is free. The configuration is
committed, the frame counter counts the start, and pixel 0 is checked and
issued in the same slot, with tile 0's beat count checked against the new
size.

Framing errors
--------------

Each error sets its sticky flag in STATUS and moves the sequencer to RESYNC.
When at least one pixel of the frame has been issued, the frame is closed. A
terminator then goes down the pipeline behind the last pixel, and the packer
completes the partial output beat with zero pixels (or sends four zero pixels
when no beat is partial) and sets out_tlast and out_tuser[1] on it. A
terminator that starts a beat takes an output credit.

================  ==========================================  ===================================
Flag              Raised when                                 Discarded
================  ==========================================  ===================================
ERR_KERN_USER     In RUN, a kernel beat's frame-start flag    The beat, unless it carries the
                  or frame number is wrong. In WAIT_FRAME,    frame-start flag. In WAIT_FRAME the
                  the next beat has no frame-start flag.      beat.
ERR_KERN_LAST     In RUN, kern_tlast is wrong                 The beat, unless it carries the
                                                              frame-start flag
ERR_FILL_COUNT    A tile's beat count is wrong at its start   The tile, unless it carries the
                                                              frame-start flag
ERR_FILL_USER     A tile after the first of a frame carries   The tile, unless it carries the
                  the frame-start flag or a wrong frame       frame-start flag. In WAIT_FRAME the
                  number. In WAIT_FRAME, the next tile has    tile.
                  no frame-start flag.
ERR_FRAME_NUMBER  At a frame start, the kernel beat and the   The older head (see Frame numbers)
                  tile carry different frame numbers
ERR_CONFIG        A committed frame size is refused (see      Nothing. The running size is kept.
                  Configuration)
================  ==========================================  ===================================

A kernel beat or tile that carries the frame-start flag is kept as a candidate
for the next frame start. Two cases are exceptions, because keeping the heads
there would start the same frame at once and fail again without end:

* When pixel 0 fails in the frame-start slot (tile 0's beat count, or
  kern_tlast = 1), both the kernel beat and tile 0 are discarded. The commit
  and the frame start of that slot stand.
* When an error ends a frame in the middle of a tile, the tile in use is
  released 4 cycles later, since none of its remaining pixels will be issued.

Every check of a slot sets its own flag, so one slot can set several. At the
frame start, a wrong beat count of tile 0 and kern_tlast = 1 on pixel 0 set
ERR_FILL_COUNT and ERR_KERN_LAST together, and ERR_CONFIG can join them. A tile
that fails at a later tile start sets ERR_FILL_COUNT, ERR_FILL_USER or both,
and never a kernel flag. The tile check goes ahead of the kernel beat of that
pixel and closes the frame, so the beat is not checked even when it is wrong as
well, and RESYNC discards it unless it carries the frame-start flag. Each flag
thus names an input that failed a check against the running frame, and the
flags do not depend on whether the beat arrived before the tile. In WAIT_FRAME,
when neither head carries the frame-start flag, the head that is present first
is checked first, so ERR_KERN_USER, ERR_FILL_USER or both are set. Both heads
are discarded in either order, and the sequencer ends in RESYNC.

The block is aligned again at the next frame that both sources deliver with
matching numbers, without a reset.


Configuration
=============

You write the frame size into FRAME_SIZE on cfg_clk at any time. Following the
rule of isp_crop: Architecture, section 5, the core copies the whole pending
set at a frame start, in one core_clk cycle over a timed crossing, so a frame
never sees half of an update. The core samples the pending set one core_clk
cycle before the frame-start decision and copies it at the decision when
PENDING was set or when this is the first frame start after a core reset. A
size with a width or height of 0, a width above 3840 or a height above 2160 is
not taken. From release 1.1 on, a size that holds fewer than three tiles is not
taken either, which refuses a width of 32 with a height of 8 to 32 and a width
of 64 with a height of 8 or 16 (see Distance between the streams). For a
refused size the running size is kept and ERR_CONFIG is set, and the commit
still clears PENDING.

Sequence number
---------------

Every write to FRAME_SIZE increments a 4-bit sequence number and sets PENDING.
The core copies the sequence number together with the size and answers with a
commit pulse of two core cycles that carries the copied number. PENDING is
cleared only by a commit whose number equals the current sequence number. A
write that lands at the sampling edge or later, up to the commit pulse,
therefore leaves PENDING set, and the next frame start takes it. No write is
lost. Every write to FRAME_SIZE counts, also one whose strobes are all 0.

Events and status
-----------------

Every event from the core (the six errors, the frame start and the commit) is a
pulse of exactly two core cycles from a flop, so exactly one cfg_clk edge sees
it. The event flops change only at the edge that ends a phase-1 cycle. All
sticky flags, PENDING and the frame counter are kept in the cfg_clk domain,
where a flag set by an event stays set when a clear arrives at the same edge
(isp_crop: Architecture, section 7). The frame counter follows the counter rule
of ocp_mib: Architecture, section 2.

Frame done
----------

From release 2.2 STATUS bit 9, FRAME_DONE, records that the last beat of a
frame has left the output port. Its event is the port handshake itself,
out_tuser[1] with out_tready, because only the port knows when the beat is
taken, and that can happen at any core_clk edge, not only at the end of a
phase-1 cycle. out_tuser[1] already carries out_tvalid. The closing beat of a
frame that an error ends therefore counts like any other last beat, and a frame
that an error ends before any pixel is issued sets nothing.

The output packer registers the handshake beside the port in frame_end,
because out_tready arrives late in the cycle, and copies it one cycle later into
frame_end_held. The event is the OR of the two flops, so it lasts the two
core_clk cycles after the edge that takes the beat, and a cfg_clk edge sees it
whichever of the two core_clk cycles of a cfg_clk cycle the beat falls in.
FRAME_DONE is a cfg_clk flop beside the other sticky flags. At each cfg_clk
edge it is set by the event, or else keeps its value unless a STATUS write
clears it with wstrb[1] and data bit 9.

=================================  ==========================================
core_clk cycle                     State
=================================  ==========================================
c                                  out_tvalid, out_tready and out_tuser[1]
                                   are 1, and the edge that ends the cycle
                                   takes the beat
c + 1                              frame_end is 1
c + 2                              frame_end_held is 1
=================================  ==========================================

FRAME_DONE is set at the cfg_clk edge that ends cycle c + 1 or c + 2, whichever
of the two is a cfg_clk edge, so it follows the beat by one or two core_clk
cycles. A clear and a frame end in one cfg_clk cycle leave the flag set.

FRAME_DONE takes the logic copy of the cfg_clk reset like the other flags, so a
configuration reset clears it and a core reset leaves it. frame_end and
frame_end_held have no reset, because out_tvalid is 0 while the core is in
reset. A beat that the port takes just before a core reset therefore still
sets the flag, whereas the pulses of the other events can be cut to one cycle.


Resets
======

Each clock domain has an active-low reset input that may be asserted at any
time. frc_reset_sync passes it through two flops, so both assertion and release
are synchronous, and then into copy flops. The core_clk domain has four copies
(logic, north, west and east) and the cfg_clk domain two (logic and south), one
for the logic and one for each edge with handshake outputs. Every other flop
takes the logic copy as a synchronous reset. Each handshake output is its flop
ANDed with its edge's copy, so at every edge at which the logic is in reset the
output shows 0 and no transfer completes. In scan_mode the synchronizer passes
the reset input straight through.

Core reset alone
----------------

A core reset drops every tile, queued kernel beat, pixel in flight and output
beat, and the sequencer restarts in RESYNC. The configuration registers,
STATUS and FRAME_COUNT keep their values, and the AXI4-Lite port goes on
working. ACTIVE_SIZE returns to 3840 by 2160 until the first frame start after
the reset, which commits the pending set whether or not PENDING is set. If
that size is refused, ERR_CONFIG is set and the frame runs at 3840 by 2160.
SRAM contents are kept, which has no effect at the ports, because a tile is
never read beyond the words it wrote.

RESYNC discards a tile whose first beats the reset dropped and the kernel beats
of a frame whose first beat it dropped, and the ports take no frame start from
a stream until the other stream has shown its position (see Sequencer states).
The fill therefore does not load tile 0 of the first frame after the reset
before the NPU offers a kernel beat. If the sources then offer different
frames, the older start is discarded with ERR_FRAME_NUMBER. A start refused in
this way does not use up the commit after the reset. With sources that go on
with the beats that follow the ones the block took, the kernels of a frame meet
only the tiles of the same frame after any sequence of core resets (see
Distance between the streams).

Configuration reset alone
-------------------------

A cfg_clk reset returns the registers to their reset values: the pending size,
the sequence number, PENDING, STATUS and FRAME_COUNT. The core keeps its
committed size and goes on. The reset causes no commit, because PENDING is
clear afterwards. Events that arrive during the reset are not recorded. Note
that a later core reset commits the pending set, so after a configuration reset
you must write FRAME_SIZE again before the next core reset if the running size
is not 3840 by 2160.


Clocks and modes
================

cfg_clk is divided from core_clk outside the block and phase-aligned, so its
rising edges coincide with every second rising edge of core_clk. Both clocks
are defined on their ports with coincident edges, and every crossing between
them is a timed single-cycle path. Resets are asynchronous inputs bounded by
one core_clk period (833 ps), with no hold check.

=====  =========  =======  ========  ========
Mode   scan_mode  scan_en  core_clk  cfg_clk
=====  =========  =======  ========  ========
func   0          0        833 ps    1,666 ps
shift  1          1        5 ns      5 ns
=====  =========  =======  ========  ========

Scan is mux-D with 16 chains, stitched by the flow from scan_in[i] to
scan_out[i]. Chains 0 to 14 are on core_clk and chain 15 on cfg_clk, so no
chain mixes clocks. No chain ends on the first flop of a reset synchronizer.
The last flop of each chain drives scan_out[i] through an AND gate with
scan_en, which keeps scan_out at 0 in functional mode as in the RTL.

Test procedure
--------------

The chains shift with scan_mode and scan_en at 1. Both port resets are held
high while the chains shift and through each capture edge, because with
scan_mode at 1 a reset reaches the flops straight from its pin. scan_en falls
after the last shift edge and rises after the capture edge.

The tester drives every data input 1.5 ns after the rising edge of the port's
shift clock and strobes every output 3.5 ns after it, which is 1.5 ns before
the next edge. Times count from the mean clock arrival at the registers. The
tester places each of its edges within ±0.25 ns of the nominal time, which
gives the window below. The shift constraints take the external delays of
every data port from it, scan_in and scan_out included.

==============  =======  ===============  ===============  ===============
Tester edge     Nominal  Window           Input delay      Output delay
==============  =======  ===============  ===============  ===============
Input drive     1.5 ns   1.25 to 1.75 ns  1.25 to 1.75 ns
Output strobe   3.5 ns   3.25 to 3.75 ns                   1.25 to 1.75 ns
scan_en switch           0 to 1.75 ns     0 to 1.75 ns
==============  =======  ===============  ===============  ===============

An output delay counts back from the next shift edge over the 5 ns period. The
value launched at an edge must be valid at the earliest strobe, 1.75 ns before
the next edge, and the value before it must last until the latest strobe,
1.25 ns before the edge that replaces it. scan_en has no nominal edge. The
tester may switch it right at a shift edge or as late as the latest input
drive, so its minimum input delay stays 0.

No data input needs hold delay in shift, because none changes earlier than
1.25 ns after the edge. The delay cells on the fill inputs are still needed in
functional mode, whose minimum input delay is 0 (see Port budgets).

Speed grades
------------

The block comes in two speed grades for the processor's two bins. Release 2.2
is the 1.0625 GHz part and release 3.1 the 1.2 GHz part. Both have the same
function, registers and ID (0x46524302), the same ports on the same edges in
the same order, and the standard part's outline of 283.9 by 179.0 um, so
either fits the same slot of the chip. Release 3.0 laid the function out anew, with the
filters, the blender and the address unit re-timed within their stages (see
Pipeline and latency), and release 3.1 is a new layout of the same sources that
closes the fill port (see Port budgets). Release 2.2 is a metal-only change of the release 2.1 layout, and
``make release-2.2`` rebuilds it from its commit a5a86a1.

==================================  ===================  ===================
Figure                              Release 2.2          Release 3.1
==================================  ===================  ===================
core_clk                            941 ps (1.0625 GHz)  833 ps (1.2 GHz)
cfg_clk                             1,882 ps             1,666 ps
Clock uncertainty, setup and hold   28 and 8 ps          28 and 8 ps
Scan shift, both clocks             5 ns                 5 ns
A 3840 by 2160 frame                15.6 ms              13.8 ms
Latency bound and latency run       26 and 23 cycles     26 and 23 cycles
Macro power for the IR drop         4.5 and 1.5 mW       5.08 and 1.69 mW
==================================  ===================  ===================

The external delays of the ports are the same in picoseconds in both parts
(see Port budgets). The frame cache, the NPU buffer, the frame writer and the
routes to them are the same silicon in either bin, and jitter and uncertainty
do not shrink with the period, so the block absorbs the whole 108 ps by which
the period shrinks.

Clock gating
------------

Every datapath stage and every multi-bit register that holds its value is
clocked through frc_clock_gate, whose test enable is scan_en. STATUS and the
register of error events are the exceptions, because they set single bits. A
datapath stage is clocked only in the cycles in which it takes a pixel, so it
holds still between frames, while a tile waits for its fill and while the
output credits are used up. In the chroma instance that is also the part of
each frame period that its two quarter-size planes leave free. The registers of
a stage are read only together with the valid bit that travels beside them, so
the value that a closed stage holds never reaches an output.

The enable of each datapath stage comes from flops through at most two gates.
The stage budget gives a clock-gate enable about 565 ps at 833 ps (665 ps at
941 ps), and less where the tree clocks the gate earlier than the flops that
drive its enable. The address unit's request gate, whose enable fans out over
the die, had about 550 ps at 941 ps (design review, row C2), which is about
440 ps at 833 ps. The control registers' gates take
deeper enables, the deepest being the commit gate, whose enable comes from the
queue SRAM's read data through six cells. No port input reaches an enable.
Valid bits and other one-bit control flops, counters, pointers and the reset
synchronizers have no gate. Up to release 1.1 the SRAM macros are clocked in
every cycle, and from release 2.0 each macro's clock is gated by its chip
enable (see SRAM clock gating).

=================  ===========================  ===================================
Unit               Registers                    Enable
=================  ===========================  ===================================
Fill port          Each skid entry              ready and that entry's write pointer
Kernel port        Input register               ready
Tile loader        Bank write                   A beat that is written
Tile loader        Beat count of each half      The last beat into that half
Bank pair          Write channel                A write to this pair
Bank pair          Frame select and shift       request_valid
Bank pair          Shifted rows                 The read one cycle earlier
Sequencer          Sampled configuration        Phase 0 outside RUN
Sequencer          Running configuration        Commit, or core reset
Address unit       Frame B set                  issue_allowed
Address unit       Request                      issue_allowed or frame B held
Row select         Both sideband delays         A request in either delay
Row select         Window                       The request two cycles earlier
Vertical filter    Products, column sums        The valid of the stage before
Horizontal filter  Products, filtered value     The valid of the stage before
Blender            w · A                        A valid frame A
Blender            Rounded sum                  A valid frame B
Blender            Pixel and flags              The rounded pixel's valid
Output packer      Lanes, spares, head          Its own load conditions
Registers          Write data, read address     wready, arready
Registers          Frame size, read data        A write to it, a read, or reset
SRAM wrappers      Macro clock (from 2.0)       The macro's chip enable
=================  ===========================  ===================================

The issue decision settles late in its cycle, after the queue SRAM's read,
and the address unit's gates drive about 240 flops across the die. The
sequencer therefore raises issue_allowed one edge ahead of every phase-1 cycle
in which a pixel can issue, that is when it reads the queue head, or in RUN
when no tile is open, a tile head is ready and an output credit is free. The address unit loads its frame B set in those
cycles and its request register also in the cycle after them. The fill port
and the kernel port take their port data whenever ready is high, also when no
beat is offered, because the port's valid must not reach an enable. They are
the largest registers that still clock while the block is idle.

``scripts/gated_share.py`` (``make gated-share``) counts the flops of a
netlist that are clocked through a gate. Run signoff7 gives the share for the
routed block of release 1.0, whose clock gates release 1.1 keeps, and for the
first outline of run signoff6, before the datapath stages were gated. Run
signoff9 gives it for release 2.0 and run signoff10 for release 2.1. The macro
clock gates do not change it, because a macro is not counted as a flop, and
the 21 spare flops of release 2.1 are set aside because their clock pins are
tied.

=========================  ==============  ======================  ======================  ======================
Figure                     First outline   Release 1.0             Release 2.0             Release 2.1
=========================  ==============  ======================  ======================  ======================
Flops behind a clock gate  2,314 (56.8%)   3,844 of 4,072 (94.4%)  3,844 of 4,072 (94.4%)  3,844 of 4,072 (94.4%)
=========================  ==============  ======================  ======================  ======================

The power run (``scripts/power_run.py``, ``make power-run``) simulates the
final netlist of a layout and reports its power at the typical corner on
extracted wires in two windows. The workload window is the steady state of the
testbench's workload run (3,072 cycles). The idle window is 256 cycles after
both resets, a FRAME_SIZE write and 64 settling cycles, with the clocks running
and no pixel in flight. Run power1 measured releases 1.1 and 2.0 in this way,
and run power3 release 2.1.

==========  ============  ============  ============  ============  ============  ============
Group       1.1 workload  2.0 workload  2.1 workload  1.1 idle      2.0 idle      2.1 idle
==========  ============  ============  ============  ============  ============  ============
Macros      24.485 mW     14.374 mW     14.374 mW     23.900 mW     1.031 mW      1.031 mW
Clock tree  2.687 mW      2.910 mW      2.093 mW      1.136 mW      1.409 mW      0.973 mW
Total       41.595 mW     32.221 mW     31.042 mW     25.947 mW     3.355 mW      2.904 mW
==========  ============  ============  ============  ============  ============  ============

With every macro clocked in every cycle, the clock edges alone make 22.9 mW of
the macros' power (8 × 2.86 mW, see Power and IR drop). No macro is accessed in
the idle window, so in release 2.0 every macro gate stays closed and the macros
draw only their leakage (8 × 128.9 uW). The clock tree of release 2.0 draws a
little more. It holds the eight macro clock gates and their tap buffers, and
its tree differs from that of release 1.1. The shallower tree of release 2.1
draws 0.817 mW less than that of release 2.0 in the workload (see Clocking).
Before the power run, run signoff7 measured the idle power of the first outline
at 28.7 mW and of release 1.0 at 25.9 mW with an earlier script, of which the
macros drew 23.9 mW in both. These figures are estimates, because they rest on
the kit's abstract SRAM model.

The run also splits each window by class of cell (run power2). In the 2.0
workload the eight macro clock gates draw 0.073 mW and their tap buffers
0.097 mW of the clock tree's 2.910 mW, the other 39 clock gates 0.059 mW and
the tree buffers 2.681 mW. The 2,414 hold buffers draw 0.409 mW. In the 2.1
workload the macro clock gates draw 0.075 mW, their tap buffers 0.081 mW, the
other clock gates 0.057 mW and the 221 tree buffers 1.880 mW. The 1,315 hold
buffers draw 0.133 mW, and the 252 spare and tie cells 0.03 uW (run power3).

From release 2.1 the power run also judges each class against a bound
(``POWER_BOUNDS``). The bounds of release 2.1 were derived from the classes
of release 2.0 before any 2.1 layout was measured (run power_plan21), and the
workload total must stay below release 2.0's 32.221 mW. Release 2.1 meets the
total with 1.179 mW to spare and misses one class bound. The bounds gave the
1,410 allowed hold buffers a share of 325 on the SRAM inputs and 1,085 others
and bounded each class alone, so the 1,282 other hold buffers of release 2.1
draw 0.1265 mW against a bound of 0.1240 mW, while both classes together draw
0.133 mW against 0.252 mW.

SRAM clock gating
-----------------

Release 2.0 gates the clock of every SRAM macro in its wrapper. The SRAM model
charges energy at every edge of the macro's clock pin, whether or not ce_in is
high, so in release 1.1 the clocks of the eight macros alone draw 22.9 mW at
all times, also between frames and while a tile waits for its fill. The
requirements, section Targets, ask for clock gating throughout. A macro does
nothing at an edge at which ce_in is low, and its read data hold, so an edge
that the gate removes changes nothing that the block reads. The gate's enable is the wrapper's
chip_enable, which is also the macro's ce_in, so the gate opens exactly in the
cycles that read or write the macro.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Module
     - Change
     - Reason
   * - frc_sram_256x256, frc_sram_64x256
     - New input test_enable. A frc_clock_gate (u_clock_gate) drives the
       macro's clk, with enable = chip_enable and test enable = test_enable.
     - The macro is clocked only in the cycles that access it. The test
       enable holds the gate open while the chains shift, as for every other
       gate in the block, so that in shift the macro's clock does not follow
       chip enables that the shifted flops drive.
   * - frc_bank_pair
     - Connects its scan_en input to test_enable of both bank wrappers.
     - The pair already takes scan_en for its own gates.
   * - frc_kernel_queue
     - New input scan_en, connected to test_enable of both queue wrappers.
     - The queue had no clock gate before, and so no scan_en.
   * - frc_sampler
     - Connects the scan_en port to the kernel queue.
     - The queue's wrappers need the test enable.

The gate cells of the banks are
g_bank_pair[i].u_bank_pair.u_frame_a.u_clock_gate.u_cell and the same under
u_frame_b, and those of the queue are
u_kernel_queue.g_macro[m].u_sram.u_clock_gate.u_cell. Each macro (u_macro in
the same wrapper) keeps its pins clk and ce_in.

The gating is invisible at the ports, so the testbench cannot see it. It must
be checked at gate level: no rising edge may reach a macro's clk while its
ce_in and scan_en are low, each macro must take the clock pulses that its
accesses give (Power and IR drop), none in an idle stretch, and while the
chains shift every macro must take a pulse at every shift edge. The power run
checks the first three on the final netlist against the access counts of run
power_plan, and the scan shift check (``make check-scan``) checks the last. On
releases 2.0 and 2.1 every macro took exactly its counted pulses and none while
idle, and each took one clean pulse at each of the 394 shift edges (runs
power1, power3 and signoff10). The power run fails on a copy of the netlist
with one gate's enable tied high, and the scan shift check on a copy with one
gate's test enable tied low (run power1). Its macro band, its match of the
report with the counted edges, its split by cell class and its bounds each fail
on a doctored copy of the 2.0 run's figures (``make power-check-selftest``, run
power2).


Parts
=====

The block comes in two parts of one design. The standard part is release
3.1's layout, and the compact part is a layout of the same sources for a slot
of the chip that is as wide as the standard part's die and at most 157.4 um
high. Both parts have the same RTL, top module (frc_sampler), testbench,
constraints of each mode and flow scripts. They differ in their outline and in
the few settings listed below. You choose the part with the make variable
``PART``, which is ``standard`` by default, so that ``make signoff-part
PART=compact`` lays out and signs off the compact part alone. ``make signoff``
signs off both parts, one after the other.

==========================  ===============================  ======================================
Item                        Standard part                    Compact part
==========================  ===============================  ======================================
Part name, hand-off cell    frc_sampler                      frc_sampler_compact
Settings                    ``flow/settings/standard/``      ``flow/settings/compact/``
Sign-off configuration      ``signoff/frc_sampler.toml``     ``signoff/frc_sampler_compact.toml``
Locked limits               ``frc_sampler.limits.toml``,     ``frc_sampler_compact.limits.toml``,
                            die at most 51,000 um²           die at most 44,700 um²
Build folder                ``build/``                       ``build/compact/``
==========================  ===============================  ======================================

Each settings folder is complete, and no stage falls back to the other part's.
Both configurations include ``signoff/frc_sampler_shared.toml`` and then their
own limits. The compact part's limits are the standard part's with the lower
die goal. The part name is the cell name of every hand-off view (the GDS
top, the LEF macro, the Liberty cell and the netlist module), so that one chip
can hold both parts. ``make two-parts`` reads both parts' LEF and Liberty
views in one layout tool session and merges both GDS, and fails unless they
give two cells.

The compact part's settings differ from the standard part's in these items:

==========================  =======================  ==============================  ==============================
Setting                     File                     Standard part                   Compact part
==========================  =======================  ==============================  ==============================
``core_size``               ``floorplan.tcl``        279.612 by 174.690 um           279.612 by 152.82 um
``queue_height_fraction``   ``floorplan.tcl``        queue pair centered in the      0.42, queue pair 5 um off the
                                                     south band                      south edge
``sram_clock_buffer``       ``common.tcl``           BUFx8                           BUFx12
``sram_gate_sites_first``   ``cts.tcl``              0, gates legalized with the     1, gates stood on their sites
                                                     other cells                     first
Floorplan check targets     ``checks.tcl``           utilization 47% ± 1.5%,         core 279.612 by 152.82 um,
                                                     aspect 1.6 ± 0.05               die at most the limits' goal
==========================  =======================  ==============================  ==============================

Settings files hold only comments, blank lines and plain assignments
(``set NAME VALUE``, with one braced or bare word as the value). The flow reads
them with ``read_settings`` and the scripts with ``scripts/flow_settings.py``,
and both stop with the file and line on anything else. A reader that skipped
Tcl control flow would give the flow and the scripts different values, for
example the compact core from an ``if`` with no part set. ``make
settings-selftest`` shows both readers failing on seven bad inputs: that
``if``, a ``source``, a command in brackets, a variable, an ``lappend``, an
unclosed brace and a trailing word.

The project's own checks read their targets from the part's settings and
configuration. Their rows in the pending list are keyed by the part name, for
example ``frc_sampler_compact.floorplan_utilization``, so that a row of one
part never affects the other. After the part switch and every other change of
release 4.0, the standard part's flow in a fresh build gave floorplan DEF
7b2f0896, placed DEF 6d11efd0 and final DEF fdf8fda6, which are release 3.1's
(run standard40).


Floorplan
=========

The requirements' outline is the standard part's. Its core is a rectangle of
1.6 to 1 with its long side north, sized for a starting utilization of 47% of
cells and macros. The compact part's outline is derived from its slot instead
(see Compact part below). The cell area is that of the
synthesis that sized the outline (run util1), and the core and die are those of
the release 1.0 layout (run signoff7). Release 1.1 keeps them, and release 2.0
must keep them to replace 1.1 in the chip. At the target utilization the
smaller synthesis of release 2.0 would have made the core 0.162 um narrower and
moved four bank macros and 400 pins, so the floorplan of release 2.0 takes the
core size of release 1.1 as fixed (run signoff9). Release 2.1 keeps the
floorplan of release 2.0 unchanged. Release 3.0 keeps the core, the die and
the pins of release 2.2, and its cells are placed anew. The table, the sketch
and the paragraphs up to Compact part describe the standard part.

=============================================  ===================
Item                                           Size
=============================================  ===================
Standard cells after synthesis                 3,059 um²
Six bank macros, 33.25 by 84 um                16,758 um²
Two queue macros, 33.25 by 46.8 um             3,112 um²
Core                                           279.6 by 174.7 um
Die, with 2.16 um around the core              283.9 by 179.0 um
=============================================  ===================

::

   north: fill pins
   +---------------------------------------------------------------+
   | fill skid buffer and fill registers                   (10 um) |
   | [A0 >] ch0 [< B0]   gap   [A1 >] ch1 [< B1][A2 >] ch2 [< B2]  |
   |                                                       (84 um) |
   | kern  [KQ0 >] ch [< KQ1]  address  row select  filters  blend  |
   | port                      unit     (under A1)          packer | out
   |            registers and AXI4-Lite, clock and scan pins (81 um) |
   +---------------------------------------------------------------+
   south: AXI4-Lite, clocks, resets, scan

The six bank macros stand in one row under the fill port, in three pairs whose
pin edges face a 20 um channel (">" marks a pin edge facing east). The read
pins lie on the lower part of the pin edge, so the shifted words leave the
channels downward into the south band. A0 and B2 stand against the west and
east core edges.

In release 2.0 a placement region in each channel holds the pair's write data,
address and control registers, its read and shifted-row registers, its three
clock gates and the clock gates of its two macros, 360 cells for each pair. The
region stands 3 um inside the macros' 1 um keep-outs, with a strip to each
macro's clock pin for its gate. In releases 1.0 and 1.1 placement was free to
move these cells, and it put part of pair 2's write registers west of B1 and
the shifted rows of pairs 0 and 2 under A1 and B1. Each write-data bit loads
the channel registers of all three pairs, so with the regions more nets cross
the abutment of pairs 1 and 2:

=======  ======================================  ===================================
Release  Channel cells outside their channel     Nets across the abutment of 1 and 2
=======  ======================================  ===================================
1.1      506 of 1,074 (up to 96.5 um away)       130
2.0      0 of 1,080                              240
2.1      0 of 1,080                              243
=======  ======================================  ===================================

The figures are those of ``scripts/channel_registers.py`` on the final layouts
(runs signoff9 and signoff10).

In release 2.0 the regions also kept every clock tree and hold buffer out of
the channels, so the channel registers were clocked over long wires from
outside. From release 2.1 the regions are lifted while the clock tree is built
and repaired, and put back before legalization. Every tree or repair cell that
then stands in a channel's strip is joined to that channel's region, so that
legalization keeps it beside the registers it serves (see Clocking).

The bank row is 3 × (2 × 33.25 + 20) = 259.5 um wide. Rows under 14 um wide
beside a macro get no tap cells, so the backs of neighboring pairs either abut
or stand at least 14 um apart. With both gaps open the core would need
259.5 + 2 × 14 = 287.5 um, and at 1.6 to 1 that holds at most 44.5%. The backs
of B1 and A2 therefore abut, and the one open gap, between pairs 0 and 1, takes
what the 47% core leaves (19.9 um). That gap carries the routes that cross the
bank row near the west end, where the queue and address unit sit. Abutting
pairs 0 and 1 instead was tried and overflowed at global routing over the
abutted macros. Pair 1 still holds the core center, and the row select is
placed under it.

The south band of about 81 um holds the 46.8 um queue macros, which face each
other across a 20 um channel at its west end with the kernel port registers
west of them. Signals cross over the macros on M5 to M7.

=====  =====================================================  ====
Edge   Ports                                                  Pins
=====  =====================================================  ====
North  fill_*                                                 262
West   kern_*                                                 198
East   out_*                                                  45
South  axil_* (98), clocks and resets (4), scan (34)          136
=====  =====================================================  ====

Compact part
------------

The compact part's outline is derived from its slot, which is as wide as the
standard part's die and at most 157.4 um high. The core keeps the standard
part's width of 279.612 um and takes as many whole rows of 0.27 um as the slot
allows with the 2.16 um around the core. Its 566 rows give a core 152.82 um
high and a die 157.14 um high, and a 567th row would make the die 157.41 um. The
outline is therefore about 1.83 to 1, and cells and macros take 54.5% of the
core at the floorplan, so the requirements' 47% and 1.6 to 1 do not apply to
this part. The floorplan check of the compact part checks its core size
instead, and holds its die to the die goal of its limits.

=============================================  ===================================
Item                                           Size
=============================================  ===================================
Rows                                           566
Core                                           279.612 by 152.82 um
Die, with 2.16 um around the core              283.932 by 157.14 um, 44,617 um²
Die goal of the compact part's limits          at most 44,700 um²
Cells and macros in the core                   54.5% at the floorplan, 56.2% at
                                               sign-off (standard part 47.7% and
                                               49.3%)
Fill band, bank row, south band                10.02, 84 and 58.80 um
=============================================  ===================================

::

   north: fill pins, at release 3.1's x
   +---------------------------------------------------------------+
   | fill skid buffer and fill registers                   (10 um) |
   | [A0 >] ch0 [< B0]   gap   [A1 >] ch1 [< B1][A2 >] ch2 [< B2]  |
   |                                                       (84 um) |
   | kern [KQ0 >] ch [< KQ1]  row       filters   blender   output |
   | port   queue logic and   select    sequencer           packer | out
   |        address unit      (under A1) (under ch1)               |
   | registers and AXI4-Lite along the south edge        (58.8 um) |
   +---------------------------------------------------------------+
   south: AXI4-Lite, clocks, resets, scan, at release 3.1's x

Everything from the north edge down to the bank row's south edge stays as in
the standard part, measured from the north edge. The fill pins keep their x,
the fill band is 10.02 um deep, and the six bank macros stand at the same x in
the same row, with channels of 19.994, 20.008 and 19.994 um, a gap of
20.102 um between pairs 0 and 1, and pairs 1 and 2 abutted. The bank row
stands on the M4 track grid, so its south edge lies 94.02 um below the top of
the core, against 94.00 um in the standard part.

The south band is 58.80 um deep, against 80.69 um in the standard part, and
is laid out from the data flow. The queue macros still face each other across
their channel at the west end, at x 18.198 and 71.496, but stand 5.04 um above
the core's south edge, with 6.96 um of rows above them. Twenty scan and
AXI4-Lite pins of the south edge lie under the queue pair, and their wires run
in the rows below it. Against the south edge those pins would stand under a
macro.

The queue columns, x 17 to 106 with 1 um either side of the pair, are budgeted
on their own, because over the macros M1 to M4 carry no signals. About 330
nets cross the columns eastward. At the columns' west edge, middle and east
edge the router carries 115 to 191 of them on M6 over the macros, and the rest
on M2 and M4 in the rows below and above the macros and in the queue channel,
which stay at 13% to 29% of their tracks (run compact_fp).

Timing-driven placement puts the band's units in the order of the data flow
without guides, and the datapath spans about 85 um of the band's width:

=================================  ============================================
Unit                               Place in the south band
=================================  ============================================
Kernel port registers              At the west pins, x 15
Queue logic, address unit          In the queue channel, x 65 to 67
Row select                         Under pair 1, x 116
Vertical and horizontal filters    x 134 and 140
Sequencer                          Under channel 1, x 152
Blender                            x 171
Output packer                      At the east pins, x 276
Registers (AXI4-Lite)              Along the south edge at the axil pins, y 3.8
=================================  ============================================

East of the blender the band carries only the output bus. The compact part
holds 18 spare islands of 12 cells (216 cells), one fewer than the standard
part, and its farthest logic cell stands 37.0 um from an island.

The pins keep the standard part's edges and order, and the north and south
pins keep their x. The west and east pins stand beside the lower band, at a
closer pitch:

=====  ====================  ============================  ============================
Edge   Ports                 Standard part                 Compact part
=====  ====================  ============================  ============================
West   kern_* (198)          y 7.36 to 77.68, 0.357 um     y 7.26 to 55.84, 0.247 um
East   out_* (45)            y 7.93 to 77.05, 1.571 um     y 7.69 to 55.40, 1.084 um
=====  ====================  ============================  ============================

At global route the placed compact part has no overflow, its tightest place
is 107% at the fill port, and 0.2% of the die is above 100%, as in the
standard part. Below M5 the horizontal tracks of the south band are 23% used
(16% in the standard part) and those of the queue columns 26% (14%), and the
exit of channel 1, the busiest region, is at 71% (58%) (run compact_fp).


Clocking
========

Each clock has its own tree, which the tree builder balances from the clock
pin to the registers. cfg_clk is then delayed at its root by a chain of
buffers until its mean insertion delay matches core_clk's, so the crossings
see only the skew within the trees. From release 3.0 the registers of the fill,
kernel and pixel output ports take branches of their own (see Port budgets).
The integration notes give the insertion delays.

Clock tree
----------

The tree builder keeps about 57 ps of its skew limit back for routing. Under
the 30 ps limit of release 2.0 that reserve used up the whole limit, and the
builder fell back to a deep tree rooted at the clock pin. The channel regions
also kept every tree cell out of the channels. Together with the SRAM clock
gates this raised the mean register insertion at SS from 308.4 ps in release
1.1 to 373.4 ps, of which the gates cost 25.1 ps and the regions 39.9 ps (run
trace). The later tree cost setup margin at the fill port through OCV and
raised the hold buffers from 1,410 to 2,414.

From release 2.1 the tree is built with a skew limit of 70 ps, and its leaves
aim at a larger slew, up to 80 ps at a register, which takes one to two
levels off the tree. The channel regions are lifted while the tree is built
and repaired (see Floorplan). The clock tree stage repairs func hold only
where it misses, because the placement estimates read the fill band's clock
about 14 ps later at FF than extraction does, and a margin there gave each
fill input a second delay cell (run tree1). The ECO stage repairs hold on
extracted wires with a 10 ps margin (see Hold buffers). In scan shift the
tester drives the data inputs no earlier than 1.25 ns after the shift edge
(see Test procedure), so shift hold is repaired only on the chains' scan
inputs and on scan_en.

From release 5.1 the flow sets the leaves' slew aim of 82.8 ps itself, which
the builder had taken from the libraries up to release 5.0 and then took as
93.8 ps on the compact part. After the tree is built, a buffer that only
repeats a clock pin's wire into its tree is taken out, and core_clk's root
buffer is made LVT, the one LVT cell of the tree. On the first layouts of the
mended kernel port the builder had put a repeater at the core_clk pin of the
standard part, and the mean insertion at SS stood at 339.1 ps (standard) and
341.0 ps (compact), over the 330 ps bound. An RVT root split in two also met
the bound but added about 1,300 and 450 hold buffers, and the power run gave
both parts less workload power with the LVT root (run tree51).

The tree builder balances gated branches against ungated registers only as far
as its 70 ps limit asks. In release 3.0 the registers outside the port branches
spread over 73.2 ps at SS, with ungated registers on leaves four buffers from
the pin up to 56 ps ahead of the mean. From release 3.1 the registers of each
tree net whose mean arrival at SS is more than 10 ps ahead of the register mean
take up to three buffer levels above them, each of the tree cell that brings
them nearest 5 ps ahead of the mean, once after the tree is built and once
after the port branches (run skew31). The skew outside the port branches is
held to 47 ps and the mean insertion to 330 ps at every corner, as in release
2.1.

The chain that delays cfg_clk is built from whole BUFx4 cells of about 40 ps
at SS. In release 2.1 the flow then trims it, at the clock tree stage and
again on extracted wires at the ECO stage. A late clock loses one more buffer,
then one more buffer of five sizes may join the chain, and the chain's buffers
are sized one at a time, whichever brings the two means closest. The whole
buffers alone had left cfg_clk 19.8 ps ahead of core_clk on a first 2.1 layout
by the sign-off's measure (run tree2).

============================================  ===================  ===================
Figure                                        Release 2.0          Release 2.1
============================================  ===================  ===================
Mean register insertion, core_clk / cfg_clk
at SS                                         373.4 / 368.4 ps     306.2 / 309.1 ps
at TT                                         270.4 / 256.7 ps     223.5 / 215.8 ps
at FF                                         211.6 / 192.7 ps     176.5 / 162.2 ps
Mean depth from the clock pin                 8.9 buffers          5.1 buffers
Channel tree buffers in their strip           0 of 105             32 of 36 leaf and 12 of 28 upper
Clock skew between registers                  39.1 ps              27.8 ps
Largest clock slew                            28.4 ps              43.7 ps
Hold buffers, all / on SRAM inputs            2,414 / 544          1,315 / 33
============================================  ===================  ===================

The release 2.0 figures are those of runs signoff9 and trace, and the release
2.1 figures those of runs signoff10 and tree2.

SRAM clocks
-----------

Up to release 1.1 the SRAM clock pins are taken off the core_clk tree and hung
on the register tree through two BUFx8 buffers, one at the tap and one at the
pin, so that the long wire between them drives a single buffer input. From
release 2.0 the SRAM's clock gate takes the place of the pin buffer. The flow
sizes the gate up to ICGx4_ASAP7_75t_R and places it in the channel beside the
macro's clock pin (1.8 to 6.7 um from it in run signoff9), and its clock input
is hung on the tap through one BUFx8. The tap of each SRAM is chosen, and
chosen again on extracted wires, so that the macro is clocked about 50 ps ahead
of its channel registers. Each of the 2,124 SRAM inputs needs 50 ps of hold at
every corner, and the early macro clock covers most of
it without hold buffers, while the read paths into the channel registers gain
the same time. Taps are sought up to 200 um from the clock pin, because at
the west end no tree net within 150 um arrives early enough for pair 0. On
extracted wires the new tap is priced with the last buffer delays, so the
flow retaps in up to three passes and keeps each macro's best tap. The clock
tree check fails any macro outside 50 ± 20 ps.

=========  =================  ==============================  ===================
Release    Advance            Hold buffers on SRAM inputs     Runs
=========  =================  ==============================  ===================
1.0, 1.1   44.0 to 59.2 ps    325 in release 1.1              signoff7, eco1_func
2.0        44.7 to 68.0 ps    544, most at the queue macros   signoff9
2.1        34.8 to 47.9 ps    33                              signoff10
=========  =================  ==============================  ===================

The hold buffers are counted by ``make sram-hold``. In release 2.0 the queue
macros had the smallest advance (44.7 and 47.6 ps) and most of the hold
buffers. In release 2.1 the setup repair of the clock tree stage moved six
gates 5.0 to 15.9 um from their spot beside the clock pin, and legalization
did not, as replays of that stage show (run sram_gates). The gates of A1 and
B1 stand 10.4 and 8.4 um from the edge of their macro and those of the queue
macros 16.1 and 12.0 um, against 1.1 to 2.3 um in release 2.0 by the same
measure (run tree2). Their enables still meet setup at SS with 168.8 ps or
more. The taps are sensitive to small changes of placement. In run tree2 two
tries that moved the islands or added delay in front of early gates each moved
SRAMs out of the band.

From the 1.2 GHz main line the flow locks each gate once it stands beside its
pin and keeps it locked through every repair of the clock tree, routing and
ECO stages. Only the clock tree stage's legalization moves it. A gate must
stand within 3 um of its macro's clock pin, centre to centre, which ``make
sram-gates`` checks on the final layout. On the first 1.2 GHz layout the eight
gates stand 1.74 to 2.38 um from their pins after every stage (run sram_lock).

The sign-off's extraction reads the SRAM inputs' hold below the flow's, up to
8.1 ps in release 2.1 and 6.78 ps on the first 1.2 GHz layout. At the worst
inputs most of it lies in the clock gate's delay into the macro's clock pin.
The ECO stage therefore repairs the SRAM inputs to 14 ps of hold, the widest
gap allowed being 9 ps once 5 ps are kept for the chip's flat timing. ``make
sram-hold-gap`` compares the two pin by pin.

At 833 ps the tree offers taps at about 85 ps (its root net) and 140 to 150
ps (its first leaves), and the tap buffer, wire and gate take 130 to 186 ps at
SS. In release 3.0 no tap within reach put A0, A1, B1 or Q0 in the band, so
the passes picked the same taps each time (run sram_taps). The flow therefore
picks, with the tap, up to two BUFx4 delay buffers in front of the tap buffer,
each of which clocks the pin about 35 ps later, and seeks taps up to 220 um
away, where A0 reaches the root net. Rebuilt from the release 3.0 placement,
the eight SRAMs are clocked 38.9 to 52.8 ps ahead. From the sign-off timing of
release 3.0, setup with its 10 ps margin allows an advance of -6.7 to 128.6 ps.
Below about 55 ps the ECO stage's hold repair adds delay cells in front of the
inputs of some banks, which their input setup covers (run sram_band).

The compact part changes two settings of the SRAM clocks, and the standard
part's flow is unchanged. On the compact part's tree every bank taps the root
net about 170 um from its clock pin. The standard part's BUFx8 at the tap
drives that long wire slowly. The macros were clocked only 32.4 to 47.4 ps
ahead, and hold repair put 715 buffers on the SRAM inputs, 423 of them at
pair 2, and 2,375 in all, more than release 3.1's 2,352 (see Hold buffers). A
BUFx16f at the tap took every hold buffer off the SRAM inputs, but clocked A2
70.0 ps ahead, at the edge of the band, and B0 67.3 ps. The compact part
therefore drives its taps with BUFx12, which clocks the eight macros 36.9 to
51.7 ps ahead with 310 hold buffers on their inputs (run compact_attempts).

The compact part's channel registers crowd the SRAM clock pins. Legalized with
them, A2's clock gate stood 3.45 um from its pin, beyond the 3 um bound. The
compact part therefore stands its SRAM clock gates on their sites beside the
pins and locks them before the other cells are legalized, so that the channel
registers move instead. Its eight gates stand 1.76 to 1.83 um from their pins.


Power grid
==========

Standard cells are fed by M1 and M2 rails, which M5 straps join to an M8 and
M9 mesh. The M5 straps run over the whole core at a pitch of 5.4 um and over
each SRAM at 4.8 um, where they also pick up the macro's M4 supply pins. The
core straps stop 0.5 um from each macro, so that they still reach the top
rail of the cells under the bank row, which runs 66.5 um under the abutted
pairs. The
via stacks from the M5 straps to the 1.6 um M8 straps have at most four rows
of cuts, because a stack across the full strap leaves M6 pads wider than the
kit's M6 width rule allows. Signals route on M2 to M7 and clocks on M4 to M7.
The block's supply pins (VDD and VSS) are its M9 straps.


Spare cells and metal-only changes
==================================

Spare cells
-----------

From release 2.1 the block holds islands of spare cells, so that a later fix
can go in with new masks for the metal layers alone. The stitch stage places
them after the scan chains are stitched and before legalization, so no spare
flop joins a chain. Every island holds the same 12 RVT cells.

===========  =====  ================================================
Cell         Count  Inputs tied low
===========  =====  ================================================
INVx1        1      A
BUFx2        1      A
NAND2x1      1      A, B
NOR2x1       1      A, B
AOI21x1      1      A1, A2, B
OAI21x1      1      A1, A2, B
XOR2x1       1      A, B
ICGx1        1      CLK, ENA, SE
SDFHx1       1      CLK, D, SE, SI
TIELOx1      3      each drives at most 8 of the inputs above
===========  =====  ================================================

Every spare output is open. The gates, the clock gate and the ties are
dont_touch. The flops are locked in place after legalization instead, because
a dont_touch instance refuses any change to its pins, and their clock pins are
tied, so no clock tree reaches them. A spare clock gate's clock pin must be
tied as well, or it draws power at every edge.

An island stands beside the registers of each port (fill, kernel, output and
AXI4-Lite), one in each channel strip, and one halfway up the gap between
pairs 0 and 1. Each further island goes to the point that reaches the most
logic cells still farther than 37.5 um from every island, and two rounds of
moving and dropping islands then take out those that the order of this choice
left over. The spare check (``make check-spares``) fails a layout in which a
logic cell's centre stands more than 40 um from the centre of the nearest
island cell, and the 2.5 um between the two leave room for legalization.

========================================  ======================================
Figure                                    Release 2.1
========================================  ======================================
Islands                                   21 (4 at the ports, 3 in the
                                          channels, 1 in the gap and 13 more
                                          in the fill and south bands)
Spare and tie cells                       252 (189 spares, 63 ties), 1.11% of
                                          the placed cells
Cell area of the spares                   30.6 of 3,513.8 um²
Farthest logic cell from an island        37.6 um
Power in the workload                     0.03 uW, leakage only
========================================  ======================================

The figures are those of run signoff10, and the power that of run power3.

The project's own checks take every spare as unused unless a metal-only change
lists it. The floorplan and scan check and the gated share set aside the spare
flops whose clock and scan inputs are tied, and the SLVT share, the power run
and the flow's area report count the spares apart. The spare check fails a
spare input that is off its ties and a spare output that drives a net.

A change that puts spares to use lists them, one line for each cell with its
instance, master, island and use (``eco/eco2_spares.txt`` for release 2.2).
A listed spare keeps its master and place, and its reconnected pins are
expected. It counts as the design's own cell: as logic in the spare check and
the SLVT share, as a register in the gated share and in the clock tree's count,
and in the power class of what it does. A listed spare flop may be clocked and
stand outside the scan chains. The reach of the islands is then measured to
their unused cells. Every one of these checks fails when a listed spare is not
in use or has another master, and when a spare is in use and not listed. The
clock tree check also requires the register count to rise from the start
layout's by exactly the listed flops. ``make eco2-checks`` runs the own checks
on the release 2.2 layout with its list (run checks22).

Metal-only changes
------------------

A metal-only change reconnects pins of the cells that are already placed,
usually spares, and leaves every cell, fill included, where it is. You make it
with ``make metal-change``, which takes a routed layout folder with
``final.odb`` and ``final.def`` (``METAL_BASE``), a patch (``METAL_PATCH``)
and a folder of its own for the result (``METAL_OUT``). The patch holds only
three edits (``net``, ``disconnect`` and ``connect``), and it is checked
against the start DEF before the layout tool starts. The stage reconnects the
pins on a copy of the routed database, routes again only the nets whose pins
changed, and stops on a router violation or on any cell that is not exactly
as it was. No repair runs, so an end that the change breaks must be mended by
the patch itself. The stage times both modes before and after the change and
fails on an end that fails after it and passed before.

``make metal-change-config`` renders ``signoff/metal_template.toml.in`` into
the change's sign-off configuration. Its frozen check keeps the start
layout's base layers, placement, ports, pins, pin order and outline and the
supply layers above M7. Its goals allow no cell change and at most one
rerouted net for each net that the patch changes or makes, and one more for
each pin that it reconnects. The ECO guide (Functional ECO, section
Metal-only changes) gives the patch's format and the stage's steps.

The stage was tried on a copy of the release 2.1 layout with a change that
never ships. It gave the spare flop of island fill a load enable through the
island's spare clock gate, reconnected 10 pins of 4 cells, changed no cell,
routed 10 nets again without moving a neighbour, and left the flow's worst
slacks as they were. Its frozen check passed 10 of 10 items (run metal1).

Release 2.2
-----------

Release 2.2 is a metal-only change of the release 2.1 layout that uses its
spares. It changes two registers:

========  ====  ==========================  ==================================
Register  Bits  Release 2.1                 Release 2.2
========  ====  ==========================  ==================================
ID        7:0   0x01 (ID reads 0x46524301)  0x02, the metal revision (ID reads
                                            0x46524302)
STATUS    9     Reads 0                     FRAME_DONE (see Frame done)
========  ====  ==========================  ==================================

The main line of release 2.2 kept the RTL of release 2.1, so that make still
rebuilt the released layout, and ``make release-2.2`` rebuilds it that way from
commit a5a86a1. From release 3.0 the main line holds the function of release
2.2 in its RTL. In release 2.2 that RTL is a patch that ``make
eco-change-source ECO=eco2`` applies to a copy. Before the change is applied,
``make base-check`` compares the rebuilt final DEF with that of release 2.1
(sha256 c5892ec6) and stops on any other sum. The change is signed off with a
configuration of its own, which keeps the limits of the block and adds the
frozen table of a metal-only change.

Two parts of the change do not follow the RTL cell for cell. Synthesis folded
the ID constant into the read data logic, so no cell holds it that a new
connection could change. The change therefore corrects bits 1:0 of the read
data register's next value while the ID is read, and reads of the other
registers keep their values. The FRAME_DONE flop is clocked straight from a
cfg_clk leaf net. A spare clock gate in front of it would stop its reset and
its scan shift, because the gate's enable and test enable are tied low.


Budgets and margins
===================

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C) a stage has 833 ps, less about 84 ps of
scan-flop clock-to-output, 37 ps of setup, 28 ps of setup uncertainty and
about 55 ps for 5% OCV on data and clock. That leaves about 630 ps, and stages
are planned at about 620 ps of logic. Release 2.2 had 941 ps, which left about
730 ps and a plan of 720 ps, so the filters, the blender and the address unit
were re-timed to fit 100 ps less (see Pipeline and latency). A path into a
clock-gate enable gets about 565 ps, because the gate's enable setup is longer
than a flop's and the gate is clocked ahead of its registers. The address
unit's stage starts about 240 ps late behind the queue SRAM read, so it
precomputes the row-pair terms of each bank.

The SRAM read takes 218 ps in the kit's typical-only model and 240 ps with its
10% derate. It ends in a register in the same channel, which leaves about
390 ps of the stage for the frame select and the column shift. Figures that rest on
this model are estimates.

Port budgets
------------

External delays are counted from the mean clock arrival at the port registers.
They are the same in picoseconds as in release 2.2, so the time left inside
the block, the period less the external delay, is 108 ps shorter on core_clk
and 216 ps shorter on cfg_clk. The last column takes off the 28 ps of setup
uncertainty.

=============  ==============  ===========  ================  ===================
Interface      External delay  Left inside  Less uncertainty  Clock
=============  ==============  ===========  ================  ===================
Tile fill      612 ps          221 ps       193 ps            core_clk, 833 ps
Kernel         376 ps          457 ps       429 ps            core_clk, 833 ps
Pixel output   424 ps          409 ps       381 ps            core_clk, 833 ps
AXI4-Lite      941 ps          725 ps       697 ps            cfg_clk, 1,666 ps
=============  ==============  ===========  ================  ===================

The fill port is the tight one. Of its 221 ps per side, the uncertainty leaves
193 ps for the input buffer, the wire and setup, counted from the reference
register nearest the mean clock arrival, and the same for clock-to-output, the
wire and the output buffer of fill_tready. The fill port registers therefore
sit at the north edge, no fill input reaches a clock-gate enable, and a second
stage carries the data to the banks.

The fill input flops, the ready flop and the north copy of the core reset with
the fill_tready gate take branches of the clock tree of their own, one for the
clock gates of each of the eight entry slices and one for the handshake
registers. The timer gives a fill input no credit for the clock path that an
entry shares with the reference register. With an entry at the mean and the
input buffer alone, release 3.0's layout was 24.5 ps short of hold at FF and
27.6 ps short at SS on the data, with 58.6 ps of setup to spare at SS (run
window31). The entries therefore stand at the mean, and the flow repairs the
fill inputs' hold last, on extracted wires, with BUFx6f_ASAP7_75t_SL alone. Of
the kit's buffers it has about the least SS to FF delay ratio at its load, so
it costs about 2 ps of setup at SS for each ps of hold at FF, against about 2.7
for an earlier branch. The margin is 2 ps, the measured gap between the flow's
extraction and the sign-off's on these ends. An end left under the margin
takes the variant of its driving cell that best balances its hold and setup.

That gap is not fixed. On the standard part's first layout of release 5.1 the
flow's extraction put the handshake registers' clock up to 7 ps earlier than
the sign-off's, and the sign-off found fill_tvalid 2.1 ps short of hold at FF
and fill_tdata[28] 0.1 ps short of setup at SS (run close1). A closing stage
after the ECO stage therefore extracts the layout as the sign-off does and
times the fill inputs' ends on that. This read the ends of that layout within
0.5 ps of the sign-off, but on the final standard layout two ends that it read
at 2 ps or more stood at +0.1 ps of setup and +0.9 ps of hold. Each end
under 2 ps of hold or setup takes, on its worst path from the pin, the one
cell and variant that leaves the most over both margins at every end that the
cell reaches, and the stage routes the edits and measures again, in up to two
passes.
The reset copy's flop drives the fill_tready AND gate directly beside the pin,
so that neither input of the gate crosses the die on its way to the output.
The kernel and pixel output ports are built the same way at their edges, with
kern_tready and out_tvalid.

Each branch is designed to put its latest register at an offset from the mean
register arrival. The handshake registers are ungated, so their branch runs
ahead of the gated mean by more at SS than at FF, and they stand early for
fill_tready. Every port register must stand within 5% of the period (41.7 ps)
of the mean at every corner, and each branch's latest register within 15 ps of
its offset. The tree stage aims the branches on placement estimates, and the
ECO stage delays a branch that extraction puts more than 10 ps further ahead
than its offset, by a tree buffer at the input of its branch buffer.

=========================================  ================  ================
Branch                                     Offset at SS      Offset at FF
=========================================  ================  ================
Fill entry slices (8)                      0 ps              0 ps
Fill handshake registers and reset copy    26 ps ahead       14 ps ahead
Kernel beat register gate                  8 ps ahead        8 ps ahead
Kernel handshake registers                 8 ps ahead        8 ps ahead
Pixel output head gate                     8 ps ahead        8 ps ahead
Pixel output handshake registers           8 ps ahead        8 ps ahead
=========================================  ================  ================

Power and IR drop
-----------------

The specification's static IR drop is 3% of the supply on each rail. The
requirements, section Targets, count each bank macro at 4.5 mW and each queue
macro at 1.5 mW, 30 mW in all. These figures hold at 1.0625 GHz, so release
3.0 scales them by 1.2 / 1.0625 to 5.08 and 1.69 mW, 33.9 mW in all. Sign-off
takes each macro's power from its Liberty model on the activity of the workload
run and adds a fixed power per macro, which the limits give (power.macro_mw).
The adder must bring each macro to at least its specified power, scaled to the
clock. Note that adding the specified power in full
would count the macro twice, once in the model and once in the adder.

The SRAM model charges 1.345 pJ at each rising and each falling edge of the
macro's clock pin, whether or not ce_in is high. A macro clocked in every cycle
therefore draws 2 × 1.345 pJ × 1.2 GHz = 3.23 mW in release 3.0, and
2 × 1.345 pJ × 1.0625 GHz = 2.86 mW in the releases before it. Up to release
1.1 every macro is clocked in every cycle, and sign-off adds 1.5 mW to each
bank and nothing to the queue macros, whose model power already exceeds
1.5 mW.

From release 2.0 a macro is clocked only in the cycles that access it. In the
steady state of full tiles, 1,024 cycles a tile, the accesses are these:

* Each bank is read once for every pixel, 512 times, because a window covers
  three row pairs, one in each bank of its frame.
* The fill writes row pair p into bank p mod 3 of its frame, 9 blocks each.
  Banks 0 and 1 of each frame (A0, B0, A1, B1) take 9 of the 26 row pairs
  (81 writes), and bank 2 (A2, B2) takes 8 (72 writes).
* Each queue macro holds every second kernel beat, so it is written 256 times
  and read 256 times.

At 1.0625 GHz the model power is the clocked share of the 2.86 mW:

==================  ===============  =======  ===========  =======  =======  =========
Macro               Clocked cycles   Share    Model        Adder    Total    Specified
==================  ===============  =======  ===========  =======  =======  =========
A0, B0, A1, B1      512 + 81 = 593   57.9%    1.66 mW      3.0 mW   4.66 mW  4.5 mW
A2, B2              512 + 72 = 584   57.0%    1.63 mW      3.0 mW   4.63 mW  4.5 mW
KQ0, KQ1            256 + 256 = 512  50.0%    1.43 mW      0.25 mW  1.68 mW  1.5 mW
==================  ===============  =======  ===========  =======  =======  =========

The adders of releases 2.0 to 2.2 are therefore 3.0 mW for each bank and
0.25 mW for each queue macro. The eight macros come to 31.2 mW, of which the
model's share is 12.7 mW, against 22.9 mW with every clock running. A bank
reaches 4.5 mW only while it is clocked in at least (4.5 − 3.0) / 2.86 = 52.5% of the cycles, and a
queue macro in at least (1.5 − 0.25) / 2.86 = 43.7%.

Release 3.0 keeps the accesses and scales the clock charge. The same shares of
3.23 mW give each bank 1.87 or 1.84 mW and each queue macro 1.61 mW. The limits
add 3.2 mW to each bank and 0.25 mW to each queue macro, so a bank reaches
5.08 mW while it is clocked in at least (5.08 − 3.2) / 3.23 = 58.2% of the
cycles, and a queue macro in at least (1.69 − 0.25) / 3.23 = 44.6%. A bank of
the full-tile steady state is clocked in 57.0% or 57.9% of the cycles, just
under that share, and its leakage of 0.13 mW and its pin switching make up the
difference. The sign-off window clocks each bank in more of the cycles (see
below).

From release 2.0 the sign-off takes the power over the workload run's steady
state, from the first output beat of tile 1 of frame 1 to that of tile 5 (3,072
cycles, the window of ``cycles_per_pixel``). The window holds one full tile and
three short ones, which carry more fill for each pixel read, so each bank is
clocked in 58.5% to 59.7% of the cycles (run power_plan). The macro power check
(``make check-macro-power``) judges each macro on the sign-off report. On
release 2.0 the model gives each bank 1.835 to 1.901 mW and each queue macro
1.591 and 1.599 mW, which with the adders come to 4.835 to 4.901 mW and 1.841
and 1.849 mW (run signoff9). On release 2.1 it gives each bank 1.835 to 1.902
mW and the queue macros the same, 4.835 to 4.902 mW and 1.841 and 1.849 mW with
the adders (run signoff10). These figures hold the macro's leakage of 0.13 mW
and its pin and data switching on top of the clock. The macro figures rest on
the kit's abstract SRAM model and are estimates.

Sign-off gives these figures for the workload run in functional mode:

=========================  ===================  ===================  ===================
Figure                     Release 1.1          Release 2.0          Release 2.1
=========================  ===================  ===================  ===================
Total power                49.2 mW              50.4 mW              49.3 mW
Macros, with the adders    33.4 mW              32.9 mW              32.9 mW
Clock tree                 2.5 mW               2.9 mW               2.1 mW
Leakage                    1.06 mW              1.07 mW              1.05 mW
Static IR drop, VDD        0.82% (5.7 mV)       0.94% (6.6 mV)       1.12% (7.8 mV)
Static IR drop, VSS        0.65% (4.5 mV)       0.91% (6.3 mV)       0.76% (5.3 mV)
=========================  ===================  ===================  ===================

The release 1.1 figures are those of run eco1_func, the release 2.0 figures
those of run signoff9, and the release 2.1 figures those of run signoff10. The
release 1.0 layout gave the same total power and IR drop as release 1.1 (run
release1). Release 1.1 was signed off over the whole workload run and releases
2.0 and 2.1 over its steady state. Release 1.1 adds 1.5 mW to each bank and
release 2.0 adds 3.0 mW, so the totals are close although the macros' model
power fell from 24.4 to 14.4 mW. The power run compares the releases on the
same windows and without adders (see Clock gating).

The dynamic power rises with the clock. The power run's workload total of
release 2.1, 31.042 mW, scales to an estimated 35 mW at 1.2 GHz. Release 3.0
is signed off with each macro counted at its model power plus the adders
above, so at least 5.08 and 1.69 mW, and the release notes give its measured
power and IR drop.

Cells and threshold voltages
----------------------------

The planned size is 36,000 cells, about twice what synthesis gives at
TAPS = 5. The first estimate of about 50,000 cells is not reached at any
setting, because TAPS = 5, the highest, gives the most cells. Up to 4,000 hold
buffers are budgeted on top. Flops and the clock tree use RVT cells, but for
core_clk's root buffer, which is LVT from release 5.1 (see Clock tree). LVT is
used where timing needs it, and SLVT cells are at most 28% of all cells.

===============================================  ===========  ===========  ===========  ===========
Figure                                           Release 1.0  Release 1.1  Release 2.0  Release 2.1
===============================================  ===========  ===========  ===========  ===========
Synthesis at TAPS = 5                            18,471       18,227       18,151       18,151
Routed block, with scan, clock tree and buffers  22,729       22,737       23,699       22,736
Hold buffers in the routed block                 1,410        1,410        2,414        1,315
SLVT share of the routed block                   13.2%        13.2%        17.2%        9.6%
===============================================  ===========  ===========  ===========  ===========

The release 1.0 figures are those of run signoff7, the release 1.1 figures
those of run eco1_func, the release 2.0 figures those of run signoff9 and the
release 2.1 figures those of run signoff10. The release 1.1 count is taken
from its final netlist, which holds the same 1,410 hold buffers as that of
release 1.0. The release 2.1 count includes its 252 spare and tie cells,
which the SLVT share leaves out (see Spare cells).

Hold buffers
------------

A hold buffer is a cell whose name begins with ``hold``, the name that hold
repair gives every cell it adds, in the clock tree stage, the ECO stage, the
scan shift repair and the late repair of the fill inputs. ``make
hold-classes`` counts the hold buffers of a final netlist by class. Each
buffer's chain is followed back from its input and on from its output, through
hold buffers and logic, to registers, clock gates, SRAMs and ports, and the
buffer is counted under the first of these rules that its chain meets:

1. a data port (fill, kern, axil, out) behind or ahead of it,
2. an SRAM input ahead of it,
3. a register or SRAM behind and a register or clock gate ahead, as data if
   any end is a data pin and as scan if every end is a scan input or scan
   enable,
4. a test port.

The count fails on a buffer that meets no rule and on a total that differs
from the final stage's count. The compact part must hold no more hold buffers
than release 3.1's 2,352.

==========================================  ==========================  ==========================
Class                                       Standard part (3.1)         Compact part
==========================================  ==========================  ==========================
Fill inputs                                 1,092                       1,013
Kernel inputs                               174                         167
AXI4-Lite inputs                            32                          32
out_tready                                  2                           4
scan_en                                     6                           0
SRAM inputs                                 434 (A0 242, B0 135,        310 (A0 55, B0 34, A1 16,
                                            Q0 27, Q1 29, both queue    B1 16, A2 50, B2 134, Q0 5)
                                            macros 1)
Register to register, data                  202                         195
Register to register, scan inputs only      410                         304
Total                                       2,352                       2,025
==========================================  ==========================  ==========================

The standard part's figures are those of run holds31 and the compact part's
those of run signoff14.

The target also traces every register-to-register buffer to the clock offset
behind it. It times the worst hold path through each buffer at FF and SS, and
takes the skew between the late clock arrivals of its launch and capture
registers. A positive skew is put down to a port branch, to delay levels above
early leaves, to an SRAM tap, or otherwise to plain skew. Most data buffers
(194 of 202 in the standard part and 186 of 195 in the compact part) lie
between the fill entries (``entry_0`` and ``entry_1`` of u_fill_port) and the
tile loader's write data (``wr_data``). The entries stand on the fill_gates
branches, which are aimed at the register mean, and the tile loader's
registers stand a few picoseconds after it, so these paths see an average skew
of about +4 to +8 ps. Most other register-to-register buffers stand on direct
paths from a register's output to the next scan input, with plain skew of a
few picoseconds. There the 8 ps hold uncertainty, the derates and the 10 ps
repair margin decide more than the skew. Delay levels make the capture late
for 21 buffers at FF in the standard part and 7 in the compact part, and no
buffer in either part follows from an SRAM tap.


Verification
============

The bit-exact reference model in Python and this specification come before the
RTL. The self-checking testbench is written from the specification and the
interface document, not from the RTL. It checks every
output beat against its expected value and, in every cycle, the rules of the
interface document. From release 1.1 on it also checks that the pixels of every
output beat come from the frame whose kernel beats produced them, because the
bench's model discards and pairs heads by the same rule as the RTL and would
follow a wrong pairing. Its runs together must stay under 40 seconds. Every
frame that a run sends holds at least three tiles, except where a run checks
that a smaller size is refused.

==================== ============================================================
Run                  Covers
==================== ============================================================
workload             Six-tile frames of 96 by 24 back to back, across a short tile
                     row, with the fill at full rate and kernel beats offered in
                     every cycle. Prints ``FIGURE cycles_per_pixel`` from the
                     first output beat of the second tile to the first output
                     beat of the last one, and gives the activity for power
latency              Largest kernel-to-output latency of the second of two 96 by
                     16 frames, whose tiles 0 and 1 load while the block waits
                     after the first, under the conditions of Pipeline and
                     latency, except for one extra cycle between kernel beats
                     after the 301st and the 777th beat, which moves the
                     acceptances from one phase to the other. The only run that
                     prints ``FIGURE latency_cycles``
backpressure         out_tready low for long and short spells and in bursts, gaps
                     in fill_tvalid and kern_tvalid
limits               Offsets and coefficients at and past their limits, weights 0
                     and 255, results that clamp at 0 and 1023, edge extension
                     on every side
size_change          Frame size changed at frame starts in both directions, with
                     a short tile row, every out_tlast and out_tuser checked
registers            Every register and strobe, address and data in either order,
                     a read and a write in one cycle, refused sizes, clears
                     against a repeating event
commit               FRAME_SIZE and FRAME_COUNT writes moved across the frame-start
                     commit cycle by cycle
core_reset           core_rst_n alone in mid-traffic, with a full queue and a
                     stalled output, near a frame start and for a single edge,
                     transfers offered in every cycle around assertion and
                     release, an access in the first cycle after the reset ends
cfg_reset            cfg_rst_n alone in mid-traffic, the following frames keep
                     their size, an access in the first cycle after the reset
                     ends, a new size committed after it
framing              Every framing error, the closing beat, discards under a
                     stalled output, a core reset near a frame boundary, the
                     realignment by frame numbers, failing tile starts with a
                     wrong first kernel beat or before any kernel beat, and
                     both heads without the frame-start flag after a frame,
                     checked together and one well ahead of the other. Ends
                     with the run below
kernel_hold          96 by 16 frames after a 3-cycle core reset, the first kernel
                     beat of the next frame with kern_tlast and the fill 0 to 3
                     cycles behind, so that the kernel frame start falls in
                     either phase. Only ERR_KERN_LAST is set, that frame puts
                     out nothing and the frame after it comes out whole and
                     bit-exact. With the fill held back, the kernel port must
                     take 129 beats before it stalls, behind an ordinary frame
                     start, one with kern_tlast, and a beat with kern_tuser[0]
                     inside a frame that waits at the queue head. Runs at the
                     end of framing, and alone with ``+test=kernel_hold``
cases                The reference model's generated cases (small_frame,
                     extremes, framing, commit and tile_start) with their
                     register writes and resets, compared beat by beat and in
                     the final registers
realign              Core resets in WAIT_FRAME while the NPU holds back the next
                     frame and the fill runs ahead until the block stops taking
                     beats, once, and again while the block discards the held
                     frame's kernel beats. Sizes of one and two tiles are
                     refused first and the frames go on at the running size,
                     and a size of three tiles is taken. The other sizes of
                     fewer than three tiles are refused, and the smallest
                     sizes of widths 32 and 64 are taken. Ends with the two
                     runs below
resets_fill_ahead    96 by 16 frames, the fill offered in every cycle, a kernel
                     beat every four cycles. Five 3-cycle core resets, the first
                     100 cycles after frame 1 begins at the output and each
                     further one 1,600 cycles after the release of the one
                     before. Output must resume after the last reset with the
                     later of the two sources' next frame starts, and every
                     later frame must come out whole and bit-exact. The two
                     next starts must never differ by more than one frame.
                     Runs at the end of realign, and alone with
                     ``+test=resets_fill_ahead``
resets_kernels_ahead The same with 96 by 8 frames, a fill beat every eighth
                     cycle, kernel beats in every cycle that kern_tready allows
                     and five resets 2,000 cycles apart
==================== ============================================================

Every run also checks that fill_tready and kern_tready are 0 in the first two
cycles after a core reset, and that no frame start is taken from one stream
after a core reset before the other stream has shown its next start (see
Sequencer states).

Every run passes on the RTL of its release, and in sign-off also on the
synthesized and the final netlist of its release (runs release2, signoff9,
signoff10, signoff15 and signoff16 for release 5.0, and signoff17 and
signoff18 for release 5.1).
The bench of release 1.1 fails its realign and cases runs on the RTL of release
1.0, so it tells the two apart. On the RTL of release 4.1, resets_fill_ahead
pairs the kernels of frame 3 with the pictures of frame 7 and
resets_kernels_ahead the kernels of frame 7 with tile 0 of frame 3, and both
fail. On the RTL of release 5.0, kernel_hold and framing fail, with STATUS
reading ERR_FRAME_NUMBER besides ERR_KERN_LAST and the kernel port taking 128
and 28 beats where 129 are specified. ``make release-1.1`` rebuilds release 1.1 from
its commit and runs that check with its sign-off (run rebuild11).

=====================  ===========  =============  =============  =============
Figure                 Required     Release 1.1    Release 2.0    Release 2.1
=====================  ===========  =============  =============  =============
``cycles_per_pixel``   at most 2.0  2.0            2.0            2.0
``latency_cycles``     at most 26   23             23             23
=====================  ===========  =============  =============  =============

The release 1.1 figures are those of run release2, the release 2.0 figures
those of run signoff9 and the release 2.1 figures those of run signoff10.

The measured latency is one cycle more than the 22 cycles of Pipeline and
latency because the first extra cycle of the latency run falls inside an output
beat, between pixels 300 and 301 of the frame. Pixel 300 is accepted at edge
5563 of the run in a phase-0 cycle. Pixel 303, the last of its beat, is
accepted 7 cycles later instead of 6, at edge 5570 in a phase-1 cycle, and
takes 16 cycles, so the beat is taken at edge 5586. In run latency1, on the
release 1.1 bench, every other pixel reached the output within 22 cycles of its
kernel beat. The edges above are those of run reset_distance.

These runs pass under the simulator that sign-off uses. Under the project's own
simulator the limits run fails with ``offset -32 never sent``, although it
sends each offset that it checks about 1,600 times. The bench records an offset
as sent in ``offset_seen[6'(offset)]``, and a size cast keeps the sign of its
operand, so every negative offset indexes outside the array and the project's
simulator drops the write. The sign-off's simulator takes the six bits as an
unsigned index. The stimulus comes from the bench's own random generator and is
the same under both simulators (run limits_sim). The bench is locked for
releases 2.0 and 2.1. A later release that may change it must record the
offsets by their six bits and send the extreme offsets, weights and taps as
directed beats, so that the limits run covers them under any seed and
simulator.

The framing run's case of both heads without the frame-start flag was added
after release 1.0 and passes on its RTL. When both heads wait at the end of a
frame, both flags are set. An earlier form of the realign run, without the
refusal, ran on the RTL of release 1.0 (run record Realignment of small frames
on the released RTL). It paired the kernels of one frame with the pixels of a
frame four later, with no flag raised, for frames of one tile after one core
reset and for frames of two tiles after two. Frames of two tiles after one
reset and frames of three tiles after two realigned exactly.
