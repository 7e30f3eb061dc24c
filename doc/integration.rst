=======================================
Futtsu-FRC sampler integration notes
=======================================

The sampler is handed over as one hard block, frc_sampler, on ASAP7, with
eight SRAM macros inside. It also comes as a lower compact part,
frc_sampler_compact, with the same function and pins (see Compact part). Its signals route on M2 to M7, and its power grid
uses M1 and M2 rails, M5 straps and a mesh on M8 and M9. The picture processor
carries two instances, one for luma and one for the chroma planes, and each
needs its own 256-byte window in the register map. The ports and registers are
defined in the interface document, and the design in the specification.

These notes describe release 5.1, the 1.2 GHz speed grade of release 2.2 for
the processor's faster bin, in its standard part and its compact part. The
standard part has the registers, ID, ports and outline of release 2.2, is laid
out with core_clk at 1.2 GHz, and takes the slot of release 2.2 at the chip
(see Swapping release 2.2 for release 3.1, which holds for release 5.1 as
well). Releases 5.0 and 5.1 differ from releases 2.2 to 4.1 in what the stream
ports do at core resets (see Data rates and frame numbers), and both parts of
release 5.1 are new layouts. Release 3.0 was the first layout at 1.2 GHz and is not signed
off. Release 2.2 remains the 1.0625 GHz part, and ``make
release-2.2`` rebuilds it from its commit a5a86a1. Inside, every SRAM macro has
its own clock gate, which scan_en opens in test. Balance the chip's clock tree
against the insertion delays given here (see Clocks).

Every figure in these notes that comes from a layout is generated into
``doc/integration_figures.rst`` by ``make integration-figures``, and those of
the compact part into ``doc/integration_figures_compact.rst`` by ``make
integration-figures PART=compact``. The script
reads the final DEF, the sign-off report, the hand-off netlist, the read-back
and the list of used spares of a metal-only change. The figures given here are
those of release 5.1's layouts, the main line's layouts of commit b192f2a,
with their sign-off of runs signoff17 and signoff18. For the
main line's layout you run it as ``make integration-figures``. The first table
below names the layout and the sign-off that the figures come from, so check
that it is the release you integrate.

.. include:: integration_figures.rst
   :start-after: .. part source
   :end-before: .. part outline

.. include:: integration_figures.rst
   :start-after: .. part outline
   :end-before: .. part pins


Swapping release 2.2 for release 3.1
====================================

Release 3.1 drops into the slot of release 2.2 without any change to the
chip's floorplan or routing. The hand-off read-back fails unless its LEF
equals release 1.1's, as for release 2.2. These stay as they are:

* the function, the registers and the ID (0x46524302), so software needs no
  change and cannot tell the two parts apart by the ID,
* the pins, their order on each edge, their layers and shapes, and the outline
  of 283.9 by 179.0 um,
* the supply pins, which are the M9 straps, and the supply mesh on M8 and M9,
* the scan ports, the 16 chains on their clocks and the shift mode at 5 ns,
* the external delays of the ports in picoseconds, the clock uncertainty, the
  driving cell and the load.

These change, and you must take them up at the chip:

* core_clk runs at 833 ps and cfg_clk at 1,666 ps. Run the chip's clock
  divider at the new rate, still dividing core_clk by two with rising edges
  on every second rising edge of core_clk.
* The block keeps less of each period behind the same external delays, as the
  table below gives. The fill port keeps 193 ps once the uncertainty is taken
  off (see Timing budgets).
* Every view but the LEF is new: the GDS, the netlist, the SPEF, the timing
  models and the SDC, which holds the new periods. Time the chip again with
  the new timing models or with the netlist and SPEF.
* The insertion delays, the skew range between the clock pins and the scan
  chain lengths come from the new views. Balance the chip's clock tree against
  the figures that ``make integration-figures`` writes from the layout that you
  integrate, which are release 5.1's in these notes (see Clocks). The
  registers of the fill, kernel and pixel output ports take branches of the
  block's clock tree of their own, clocked a little ahead of the mean arrival.
* The power rises with the clock. Release 2.2 draws 31.03 mW in the power
  run's workload, which scales to an estimated 35 mW at 1.2 GHz. The release
  notes give the measured power of release 5.1.
* The static IR drop of the block is measured with each macro counted at no
  less than 5.08 mW for a bank and 1.69 mW for a queue macro, the
  specification's figures scaled to 1.2 GHz (see Power).
* No spare cell is in use, because the frame-done flag is in the RTL, and the
  spare islands are placed anew.

=============  ==============  ===========  ===========
Interface      External delay  Release 2.2  Release 5.1
=============  ==============  ===========  ===========
Tile fill      612 ps          329 ps       221 ps
Kernel         376 ps          565 ps       457 ps
Pixel output   424 ps          517 ps       409 ps
AXI4-Lite      941 ps          941 ps       725 ps
=============  ==============  ===========  ===========

The two release columns give the time left inside the block, the period less
the external delay.


Release 2.2
===========

Release 2.2 brought the two changes that software sees against release 2.1,
and releases 3.1 to 5.1 keep them. The interface document describes them under
Registers and Frame done:

=======  ======  ===============  =================  ========================================
Address  Name    Release 2.1      From release 2.2   Change
=======  ======  ===============  =================  ========================================
0x00     ID      0x46524301       0x46524302         Metal revision in bits 7:0 is 0x02
0x0C     STATUS  Bit 9 reads 0    Bit 9 FRAME_DONE   Set by the closing beat of every frame,
                                                     cleared by writing 1 with wstrb[1]
=======  ======  ===============  =================  ========================================

Read ID bits 7:0 to tell release 2.1 from the later ones before you use
FRAME_DONE. The
other registers, the ports and the stream protocols are those of release 2.1.

The views of release 2.2 come from the changed layout. Its outline, pins,
placement and base layers are those of release 2.1, so the LEF and the place
of every cell are unchanged. The new connections change the netlist, the
SPEF, the timing models and the metal layers of the GDS.

=====================  ==========================================================
View                   Release 2.2 against release 2.1
=====================  ==========================================================
LEF                    Unchanged (outline, signal and supply pins)
GDS                    Base layers and placement unchanged, routing changed
Netlist                17 spare cells connected, three spare flops in scan chains
SPEF                   Extracted again from the changed routing
Timing models          Written again from the changed netlist and SPEF
SDC                    Unchanged
=====================  ==========================================================


Views
=====

``make handoff`` builds every view of release 5.1, the main line's layout,
into ``build/handoff`` from its final database, and each file is also a make
target of its own. The views of release 2.2 come from its rebuild. ``make
release-2.2`` rebuilds it in ``build/release-2.2/src``, where ``make handoff
HANDOFF_LAYOUT=build/eco2/layout`` builds them into ``build/handoff_eco2``
from the changed layout. For any other layout, give its build folder, an output
folder and its sign-off folder, for example ``make handoff
HANDOFF_LAYOUT=build/eco1 HANDOFF=build/handoff_1.1
HANDOFF_SIGNOFF=build/signoff/frc_sampler_eco1``.

========  ==========================  ===========================================
View      File                        Contents
========  ==========================  ===========================================
GDS       frc_sampler.gds             Routed layout with the kit's cell layouts.
                                      The SRAM cells hold the kit's LEF abstract
                                      (pins, labels, blockages and outline),
                                      because the kit has no layout of them.
LEF       frc_sampler.lef             Abstract with the signal pins on M4 and M5
                                      and the supply pins on M9. Every layer
                                      from M1 to M9 is obstructed over the whole
                                      block.
Netlist   frc_sampler.v               Verilog of the routed block with its 16
                                      scan chains, without fill, decap and tap
                                      cells
Liberty   frc_sampler_SS.lib          Timing model of the func mode at the slow
                                      corner (SS, 0.63 V, 100 C)
\         frc_sampler_FF.lib          Timing model of the func mode at the fast
                                      corner (FF, 0.77 V, 0 C)
\         frc_sampler_shift_SS.lib    Timing model of the shift mode at SS
\         frc_sampler_shift_FF.lib    Timing model of the shift mode at FF
SPEF      frc_sampler_SS.spef         Parasitics of the routed block, extracted
                                      as the sign-off extracts them. The kit's
                                      extraction rules have a single model, so
                                      both files hold the same wires.
\         frc_sampler_FF.spef
SDC       frc_sampler.func.sdc        Constraints of each mode, as read at
                                      sign-off
\         frc_sampler.shift.sdc
========  ==========================  ===========================================

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow delays. The
LEF and the netlist come from the func session at SS.

The SPEF comes from the sign-off's extractor (``flow/handoff_extract.tcl``),
with the kit's rules file, its only model and the via resistance of the kit's
RC script, read from the final DEF. On the 1.1 layout the layout tool's own
extraction gave single nets 0.73 to 2.2 times the sign-off's capacitance and
moved the slack of an end by up to 41 ps, so it is not used for the views.

``make handoff-check`` reads every view back with the tool that consumes it
and fails on any mismatch:

* KLayout reads the LEF and the GDS, which must give every port once on its
  edge and layer, both supply nets on their M9 straps, the die outline and the
  eight SRAM abstracts where the DEF places them.
* The LEF must equal release 1.1's in its outline and in the name, direction,
  use, layer and shape of every signal and supply pin. The reference is
  ``tests/handoff/frc_sampler_1.1.lef``, whose README says how it was made.
  The compact part's LEF is held to the same reference under its own rules
  (see Compact part).
* The layout tool links the netlist with the kit's Liberty, reads the SPEF
  into it, traces the 16 chains and times the block in each mode at each
  corner. It then times each model in a netlist of one instance with the same
  SDC and compares every port's setup, hold, clock-to-output and port-to-port
  delay with the block's, within 2 ps.
* The SPEF must equal the sign-off's net by net, in ground, coupling and
  total capacitance and in resistance, to a share of 1e-4. OpenROAD's timer,
  which the sign-off also uses, times the block on it in both modes at SS and
  FF, and every end's setup and hold slack must lie within 5 ps of the
  sign-off's. The 5 ps stay under the 8 ps hold uncertainty of both modes. The
  layout tool's timer is not used for this, because it gives a net that a mode
  holds constant no slew and picks another reference register for the port
  budgets, which moved two shift ends of release 2.1 by 5.01 ps.

The target also runs each check on bad copies of the views, which must fail.

The views of release 5.1 are built and read back with::

   make handoff handoff-check

They are read back against the sign-off in ``build/signoff/frc_sampler/``,
which ``make signoff`` writes. The LEF must still equal release 1.1's.


Pins
====

The fill port stands on the north edge, facing the route from the frame cache
across the die. The kernel port stands on the west edge beside the NPU buffer,
and the pixel output on the east edge toward the frame writer. The AXI4-Lite
port, the clocks, the resets and the scan ports stand on the south edge. Pins
on the north and south edges are vertical M5 pins, and those on the east and
west edges are horizontal M4 pins. The LEF gives each pin's shape.

.. include:: integration_figures.rst
   :start-after: .. part pins
   :end-before: .. part port_budgets

The pitch is the least and the greatest distance between the centers of
neighbouring pins of a group. The AXI4-Lite and scan groups have wider gaps
where other south pins stand between their pins.


Compact part
============

The compact part, frc_sampler_compact, is the same block on a die 21.87 um
lower. It has the RTL, function, registers, ID, ports and constraints of the
standard part, and its own layout, sign-off and views. Every view carries the cell name
frc_sampler_compact (``frc_sampler_compact.lef``, ``frc_sampler_compact.v``,
``frc_sampler_compact_SS.lib`` and so on). You build and read back its views
in ``build/compact/handoff`` with::

   make handoff handoff-check PART=compact
   make integration-figures PART=compact

=============  =========================  =========================
Figure         frc_sampler                frc_sampler_compact
=============  =========================  =========================
Die            283.932 by 179.010 um      283.932 by 157.140 um
Core           279.612 by 174.690 um      279.612 by 152.820 um
Rows           647                        566
Core margin    2.16 um                    2.16 um
M9 straps      y = 2.151 to 176.859 um    y = 2.151 to 154.989 um
Spare islands  19, 228 cells              18, 216 cells
=============  =========================  =========================

The core keeps the standard part's width and margin, and the die loses the
height of 81 rows. The pins keep the standard part's edges, layers and order
on each edge:

* The north and south pins keep their x and their shape. The north pins stand
  on the lower top edge, 21.87 um below their place on the standard part.
* The west (kern_*) and east (out_*) pins keep their order from the bottom, at
  other y. Both groups start near the same y and end lower, at 55.8 um and
  55.4 um against 77.7 um and 77.1 um, so their pins stand closer together.
* The supply pins are the same 26 VDD and 26 VSS straps on M9 at the same x,
  shortened to the lower die.

The hand-off read-back compares the compact LEF with release 1.1's. It must
have the reference's width, a height equal to the die of the compact part's
floorplan settings, every pin of the reference with the same direction, use
and layer, and every signal pin on the reference's edge. The north and south
pins must keep the reference's x and shape, lowered with the top edge on the
north, and the west and east pins its order. The supply straps are not
compared.

The compact part's figures come from its own layout and sign-off:

.. include:: integration_figures_compact.rst
   :start-after: .. part source
   :end-before: .. part outline

The compact part is signed off (run signoff18). Every other figure of these notes, the
clocks, budgets and models included, is the standard part's, and the compact
part's are in its figures file. The input hold without the stated drivers is
given for both parts (see Input hold and the stated drivers).

.. include:: integration_figures_compact.rst
   :start-after: .. part pins
   :end-before: .. part port_budgets


Clocks
======

core_clk runs at 1.2 GHz (833 ps) in release 5.1 and at 1.0625 GHz (941 ps) in
release 2.2. cfg_clk runs at half that rate (1,666 ps, or 1,882 ps in release
2.2) and must be divided from core_clk outside the block and phase-aligned, so
that its rising edges coincide with every second rising edge of core_clk. The
block
defines both clocks on their pins with coincident edges, so it assumes no skew
between the two pins, and it times every crossing between them as a
single-cycle path. Its clock tree matches the insertion delay of cfg_clk to
that of core_clk at the slow corner.

Balance the chip's clock tree against the insertion delays below, from each
clock pin to the block's registers. The mean of all registers is the arrival
that the port budgets count from.

.. include:: integration_figures.rst
   :start-after: .. part clocks
   :end-before: .. part crossings

Skew between the two clock pins at the chip level counts against the
crossings. A cfg_clk pin that rises later than the core_clk pin gives the paths
into cfg_clk more setup slack and less hold slack, and the paths into core_clk
the reverse. The last column gives the range of that skew that the crossings
absorb, from the read-back timing on the hand-off SPEF. Keep the skew between
the pins within the range at every corner.

.. include:: integration_figures.rst
   :start-after: .. part crossings
   :end-before: .. part chains


Timing budgets
==============

The func SDC constrains the block with these external delays, counted from
the mean clock arrival at the block's registers, with 0 ps as the minimum.
They are those of release 2.2 in picoseconds, so the block keeps 108 ps less
of each core_clk period and 216 ps less of each cfg_clk period. After the
28 ps of setup uncertainty the fill port keeps 193 ps, the kernel port 429 ps,
the pixel output 381 ps and the AXI4-Lite port 697 ps (the specification,
section Port budgets).

.. include:: integration_figures.rst
   :start-after: .. part port_budgets
   :end-before: .. part supply

Every input, the clocks included, is assumed to be driven by a
BUFx4_ASAP7_75t_R cell, and every output to drive 4 fF. Every signal port that
can switch has a buffer inside the block, so each input loads the chip's driver
with one buffer input and its wire, and each output is driven by one buffer.
The fill budget covers the whole route from the frame cache, which has no
retiming stage at the top level.

The sign-off measures this slack in ps against the budgets in the func mode.
Each input figure is the worst over the block's register inputs whose worst
path starts at a port of the interface, and each output figure is the worst
over its output ports.

.. include:: integration_figures.rst
   :start-after: .. part budgets
   :end-before: .. part scan_budgets


Timing models
=============

The func models hold the func mode, with scan_en and scan_mode at 0. The shift
models hold the shift mode, with scan_mode at 1 and both resets held at 1.
Their arcs count from the block's clock pins and hold the clock tree, so you
time them with the chip's own clock arrival at those pins. The setup and hold
tables already hold the block's 5% derates. The clock-to-output tables do not,
so apply the same 5% cell derates to the block's instance at the chip, as its
SDC does. No table holds clock uncertainty, which the chip's SDC adds. The
read-back times each model that way, with the SDC's driving cell and load, and
compares it with the block on its SPEF.

.. include:: integration_figures.rst
   :start-after: .. part models
   :end-before: .. part shift_models

Note these limits of the models:

* core_rst_n, cfg_rst_n and scan_in carry setup arcs only in the func models.
  The block bounds them with a maximum delay of one core_clk period and no
  hold check, which a model cannot hold, so give them the same exceptions at
  the chip.
* The early arcs of each output stand in timing groups with an sdf_cond of
  1'b1 next to the late ones. The layout tool's timer takes the smaller for
  hold and the larger for setup, as the read-back shows. Check that your timer
  does the same.
* The SRAMs' Liberty is typical only, so every path through an SRAM rests on an
  estimate.
* A pin's capacitance in the models is the whole load behind the pin, its wire
  included. core_clk and kern_tvalid reach their first buffer over a long wire,
  which the models give as one lumped capacitance. A driver is faster into the
  real wire than into that capacitance, so with a BUFx4 at the chip a timer
  that reads the models takes core_clk's arrival later than the block does, by
  the figure under the table above. That is optimistic for input setup and
  output hold, so leave that margin at core_clk, or time the block flat with
  its netlist and SPEF.

Shift-mode models
-----------------

The shift models give scan_in setup and hold against the clock of each chain,
scan_en setup and hold against both clocks, and scan_out's delay from each
clock and from scan_en, which reaches scan_out through the scan_out gates. The
table gives what the models give at the pins under the shift SDC, with its
derates, driving cell and load. Setup and hold count from the clock pin's
edge, so a negative setup lets the input arrive after that edge. Budget the
tester's timing at the chip pins against these figures.

.. include:: integration_figures.rst
   :start-after: .. part shift_models
   :end-before: .. part end


Input hold and the stated drivers
---------------------------------

The models are written from the SDC without its driving cells, because a
timing model counts a clock pin's driver into every arc. Their sessions
therefore time every input pin, the clock pins included, with an ideal edge.
The table gives each input group's worst hold slack in ps inside the block,
with the sign-off's derates and hold uncertainty on the hand-off SPEF, once
with the stated BUFx4 drivers ("stated", as the sign-off times the block) and
once without any ("none", as the model sessions do). The last column is the
largest share of the slack at either corner that rests on the drivers. Run
``make input-hold`` after ``make handoff`` of both parts to write the table.

.. include:: integration_input_hold.rst
   :start-after: .. part frc_sampler
   :end-before: .. part frc_sampler_compact

The compact part:

.. include:: integration_input_hold.rst
   :start-after: .. part frc_sampler_compact
   :end-before: .. part end

An input timed against its own clock's registers keeps 1.6 to 4.3 ps on the
drivers, which is its own driver's delay and edge. Without the clock pin's
driver, the registers that the input delay counts from and those that capture
the input move together. The sessions read the hand-off SPEF, so their figures
can differ by a few ps from the sign-off's.

scan_en is timed against both clocks, so its hold at the cfg_clk registers
counts from the mean arrival of core_clk, and the clock pins' drivers delay
core_clk's registers more than cfg_clk's. That is why 29.2 ps of scan_en's
hold rest on the drivers in the standard part, which without them keeps +19.4
ps at SS and +19.5 ps at FF. In the compact part scan_en keeps more without
the drivers (+64.0 and +28.0 ps) than with them, so none of its hold rests on
them.

At the chip, the models give these arcs for whatever drives the pins. Two
cases need care:

* If the chip drives the clock pins faster than a BUFx4 does and keeps the
  pins aligned, or lets cfg_clk's pin rise later than core_clk's, the shift
  mode's scan_en hold at the cfg_clk registers keeps less than the table
  gives with the stated drivers. Delay scan_en at the chip, whose shift setup
  slack exceeds 1,100 ps, or time the block flat.
* The fill inputs keep +1.0 ps (standard) and +2.5 ps (compact) at FF in these
  sessions, of which 2.2 and 2.0 ps rest on the driver, and without the
  drivers the standard part's fill_tlast to u_fill_port.ready keeps -0.0 ps,
  a miss of less than 0.05 ps.
  A fill driver faster than a BUFx4 takes that, so time the fill route at the
  chip with its own driver.


Data rates and frame numbers
============================

The block delivers one pixel every two core_clk cycles as long as the frame
cache keeps up the fill rates that the interface document gives and the frame
writer takes a beat every eight cycles.

=================================================  ================  =============
Tile being filled                                  Beats and cycles  Beats a cycle
=================================================  ================  =============
Full tile                                          468 in 1,024      0.46
Short tile (last row of a 1080-row chroma plane)   396 in 512        0.78
Tile 0 of a frame after a short tile row           468 in about 512  0.91
=================================================  ================  =============

A slower fill of tile 0 after a short row only delays the first pixels of the
new frame. The rates count every cycle, also those in which fill_tready held
the frame cache, which must make up such a cycle (see the interface document,
section Tile fill). The kernel port takes one beat every two cycles. The
latency bound of 26 cycles from a kernel beat to its output beat, which the
specification sets, holds when the NPU sends kernel beats at that rate.

Both streams carry the frame number modulo 4, fill_tuser[2:1] on the first beat
of each tile and kern_tuser[2:1] on every kernel beat, and the frame cache and
the NPU must count frames from the same start. When the two streams offer
different frames at a frame start, the block discards the older head until the
numbers match and sets ERR_FRAME_NUMBER. After a core reset or a framing error,
each port takes a frame start only when the other stream has shown that the
start does not put its own stream two frames ahead (see the interface
document, section Frame starts while resynchronizing). With sources that go on
after a core reset with the beats that follow the ones the block took, the
kernels of a frame therefore only ever meet the tiles of the same frame, after
any sequence of core resets and at any source rates. A frame that one stream
has lost is discarded from the other, and output resumes with the first frame
that both deliver.

After a core reset the fill does not load tile 0 of the first frame before the
NPU offers a kernel beat, so neither source may wait for the block to take the
other's beats before it offers its own. The exact pairing also needs frames of
at least three tiles, and the block refuses smaller sizes, as the interface
document gives under FRAME_SIZE.


Resets
======

core_rst_n and cfg_rst_n are asynchronous, active-low inputs. Each is
synchronized inside the block on its own clock, and both its assertion and its
release take effect three edges of that clock later. A reset therefore acts
only while its clock runs, and it must be held low across at least two rising
edges of that clock. The block bounds its own path from each reset pin to its
synchronizer to one core_clk period. The two resets need no order.

* A core reset alone drops every tile, kernel beat and pixel inside the block.
  A beat that was on the pixel output without being taken is withdrawn, so the
  frame writer must accept a beat that disappears when the reset arrives. The
  registers keep their values, and the AXI4-Lite port goes on working. The
  first frame start after the reset takes the size in FRAME_SIZE.
* A configuration reset alone returns the registers to their reset values and
  drops an access in progress without a response. The stream ports keep
  running with the frame size in use. Write FRAME_SIZE again before the next
  core reset, or that reset brings back 3840 by 2160.


Test
====

Scan is mux-D with 16 chains from scan_in[i] to scan_out[i]. scan_en is also
the test enable of every clock gate in use, those of the SRAM macros included,
and scan_mode passes the reset pins straight to the logic, past the
synchronizers. The spare clock gates have their test enable tied low.

=====  =========  =======  ==========  ==========  ============
Mode   scan_mode  scan_en  core_clk    cfg_clk     Resets
=====  =========  =======  ==========  ==========  ============
func   0          0        833 ps      1,666 ps    in use
shift  1          1        5 ns        5 ns        both held 1
=====  =========  =======  ==========  ==========  ============

Tie scan_en and scan_mode to 0 outside test, which also holds every scan_out at
0. The chains shift on both clocks with coincident rising edges. The tester
drives the data inputs and strobes the outputs in the window that the
specification gives under Test procedure, counted from the mean clock arrival
at the registers. The shift constraints turn it into the external delays
below, where an output delay counts back from the next shift edge.

.. include:: integration_figures.rst
   :start-after: .. part shift_window
   :end-before: .. part scan_tree

Both port resets must be held inactive (high) while the chains shift and
through each capture edge, because the shift mode's constraints hold them at 1
by case analysis, and with scan_mode at 1 a reset reaches the flops straight
from its pin, on paths that no mode times. To leave test, set scan_mode to 0
first and then hold both resets low for at least three rising edges of each
clock, because the synchronizers hold scanned values until then.

.. include:: integration_figures.rst
   :start-after: .. part chains
   :end-before: .. part spares

The sign-off gives this slack in ps at the scan ports in the shift mode.

.. include:: integration_figures.rst
   :start-after: .. part scan_budgets
   :end-before: .. part shift_window

Scan enable
-----------

The shift mode times scan_en as a tester input on both clocks. The tester may
switch it at any time from a shift edge to the latest drive of the data inputs,
counted from the mean clock arrival at the registers, and it must settle at
every SE pin before the next rising edge. Drop scan_en after the last
shift edge so that it settles before the capture edge that follows, and raise
it after the capture edge so that it settles before the next shift edge.

scan_en reaches the SE pins of the scan flops and the clock gates, and the
scan_out gates, through its port buffer, a delay cell and a tree of buffers
and inverters. The delay cell keeps every SE pin past its hold time at FF when
scan_en switches right at the shift edge. The hand-off netlist gives these
counts.

.. include:: integration_figures.rst
   :start-after: .. part scan_tree
   :end-before: .. part scan_enable

The sign-off gives this worst slack in ps of the paths from scan_en in the
shift mode. The scan_out paths run through the scan_out gates to the ports,
which have the output delay of every other output.

.. include:: integration_figures.rst
   :start-after: .. part scan_enable
   :end-before: .. part clocks


Power
=====

The block's supply pins (VDD and VSS) are its M9 straps, which run over the
whole height of the block. The chip's grid must connect to every strap.

.. include:: integration_figures.rst
   :start-after: .. part supply
   :end-before: .. part budgets

The specification holds the static IR drop to 3% of the supply on each rail,
and in a hierarchy the drops of the levels add. The block's share of the
chip's budget is the drop below, measured from its M9 straps, taken as ideal
supplies, with the activity of the workload's steady state. The chip's grid
must bring each rail to the straps within the rest of the chip's budget. Each
macro's clock is gated by its chip enable, so its model power follows its
accesses. Each macro is counted at that power plus a fixed adder, 3.2 mW for a
bank macro (fakeram7_256x256) and 0.25 mW for a queue macro (fakeram7_64x256),
which brings it to at least 5.08 mW and 1.69 mW. These are the specification's
4.5 mW and 1.5 mW, which hold at 1.0625 GHz, scaled to 1.2 GHz. Release 2.2
is signed off with an adder of 3.0 mW for a bank, against 4.5 mW.

.. include:: integration_figures.rst
   :start-after: .. part power
   :end-before: .. part power_total

.. include:: integration_figures.rst
   :start-after: .. part power_total
   :end-before: .. part models


Spare cells
===========

The block holds islands of spare cells for changes in the metal layers alone.
Every island is placed with the same mix of RVT cells: an inverter, a buffer,
NAND2, NOR2, AOI21, OAI21 and XOR2 gates, a clock gate (ICGx1) and a scan flop
(SDFHx1), with three tie cells that hold every spare input low. An unused
spare has its inputs tied and its outputs open, takes no clock, stands in no
scan chain and draws leakage only. The spares are part of the hand-off
netlist, LEF and GDS. Every logic cell stands within 40 um of an unused spare.

Releases 3.0 and 3.1 hold the frame-done flag in their RTL, so none of their
spares is in use. Release 2.2 is a metal-only change of release 2.1 that uses
17 spares of four islands. Its three used flops take their clock from a leaf
of the tree beside them and stand in scan chains 11, 14 and 15 between two
flops of the same clock. The first table below lists the used spares of the
layout that the figures come from, and the second every island with the cells
left in it.

.. include:: integration_figures.rst
   :start-after: .. part spares_used
   :end-before: .. part power

.. include:: integration_figures.rst
   :start-after: .. part spares
   :end-before: .. part spares_used

A metal-only change lists the spares that it uses, one line for each cell with
its master, island and use (``eco/eco2_spares.txt`` in release 2.2). The
project's own checks of the changed layout and ``make integration-figures``
read the list and hold it to the layout, and each fails when the list names a
spare that is not in use or leaves out one that is. Give the list to ``make
integration-figures`` with ``INTEGRATION_USED_SPARES``. A metal-only change of
release 5.1 starts a list of its own.


Known limitations
=================

* The SRAMs are the kit's abstract macros, with typical-only Liberty and no
  layout. Their timing and power, and the IR drop, are estimates, and the GDS
  holds their LEF abstract. Replace those cells by the real macros' layout by
  cell name.
* The SS and FF SPEF hold the same wires, because the kit's extraction rules
  have a single model. Only the cells differ between the corners.
* The LEF obstructs every metal layer over the whole block, so no chip-level
  wire can cross it. The supply straps on M9 are pins within that obstruction.
* The func models hold no reset or scan_in bound (see Timing models).
* Frame-number realignment rests on the sources. Both must count frames from
  the same start, deliver every frame in order and go on after a core reset
  with the beats that follow the ones the block took. The numbers are taken
  modulo 4, so a source that skips frames of its own can have its beats paired
  with those of another frame.
* Release 5.0 writes a kernel beat into its queue more than once when the
  frame-start rule holds kern_tready at 0 in a cycle that moves the beat into
  the queue. After a core reset, a kernel frame start with kern_tlast then
  raises ERR_FRAME_NUMBER besides ERR_KERN_LAST, and with a slow NPU the port
  can take fewer than its 129 beats. Release 5.1 mends it (row Z6 of the
  design review).
