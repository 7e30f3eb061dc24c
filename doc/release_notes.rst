=================================
Futtsu-FRC sampler release notes
=================================

The sampler's standard part has kept one outline, 283.932 by 179.010 um,
through every release. Release 1.0 is the first full layout. Release 1.1 is an
ECO of one RTL change on the routed 1.0 database. Release 2.0 is a new layout
of the 1.1 function in which every SRAM macro has its own clock gate. Release
2.1 is a new layout of the 2.0 RTL with a shallower clock tree and islands of
spare cells. Release 2.2 adds a frame-done flag and a new ID in the metal
layers of the 2.1 layout alone. Release 3.0 is a new layout of the 2.2
function for core_clk at 1.2 GHz, and release 3.1 closes its fill port on the
same function, outline, macros and pins. Release 4.0 keeps release 3.1 as the
standard part and adds the compact part, a layout of the same sources on a
die 157.14 um high. Release 4.1 signs off both parts with one command and
changes neither layout. Release 5.0 mends the realignment of the input streams
after core resets in the RTL, with new layouts of both parts on the same
outlines and pins. Every release before 5.0, release 2.2 among them, carries
that fault (row Z1 of the design review). Release 5.1 mends the kernel port,
which in release 5.0 could write a beat into its queue twice (row Z6), with new
layouts of both parts. Every figure below names the run that made it, and each
run name whose record is committed links to it.

Each release can be rebuilt and signed off from its release commit with
``make release-1.0`` to ``make release-4.0`` (see the user guide, section
Rebuilding a release). The export does not stand beside the lock, so its lock
check has nothing to compare.

Release 5.1
===========

Status
------

Release 5.0's frame-start rule could hold kern_tready low in a cycle in which
the kernel queue took the port register's beat, and the beat then entered the
queue again in every phase-1 cycle while ready stayed low (row Z6 of the design
review). After a core reset a kernel frame start with kern_tlast raised
ERR_FRAME_NUMBER besides ERR_KERN_LAST, and a kern_tuser[0] beat inside a frame
with a slow NPU filled the queue with copies, so the port took 28 beats where
129 are specified (run `kernel_hold`_). In release 5.1 the port register
empties in every cycle in which the queue writes it. Both parts are new
layouts of the mended RTL, and both gave SIGNOFF PASS with every own check
passing and the record renewed: the standard part in run `signoff17`_ (final
DEF 0e4ae4bf) and the compact part in run `signoff18`_ (final DEF bf639824),
on the sources of commit b192f2a.

The first layouts of the mend needed two flow changes. The standard part missed
the sign-off's timing at the fill inputs by 2.1 ps of hold and 0.1 ps of setup,
which the flow's own extraction had read as met, so a closing stage now times
those ends on the sign-off's kind of extraction and trims them (row Z7, run
`close1`_). The clock tree then came out a level deeper on both parts, over the
330 ps bound on the mean insertion, so the flow now sets the leaves' slew aim,
takes out a buffer that only repeats a clock pin's wire and makes core_clk's
root buffer LVT (row Z8, run `tree51`_).

Release 5.1 is commit c5588f8. In a fresh clone of it beside the lock, with an
empty build folder, one ``make signoff SIGNOFF_FLAGS=--release`` gave **SIGNOFF
PASS frc_sampler** and **SIGNOFF PASS frc_sampler_compact** with the same final
DEFs and every own check of both parts passing (run `release11`_). CI passed 17
of 17 steps on that commit.

Release 5.0 is not rebuilt with the mend and carries the fault. Releases 1.0 to
4.1, release 2.2 among them, carry the fault of row Z1; they do not have the
frame-start rule, so their kernel port never holds ready low in such a cycle.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - The kernel queue tells the port when it writes the register, and the
       register empties in that cycle whatever kern_tready does
     - A held beat entered the queue more than once (Z6)
     - rtl/frc_kernel_port.sv, rtl/frc_kernel_queue.sv, rtl/frc_sampler.sv
   * - Testbench run kernel_hold, at the end of framing and alone
     - Covers Z6, which it shows on the RTL of release 5.0
     - tb/frc_sampler_tb.sv
   * - Closing stage of the fill inputs on the sign-off's kind of extraction
     - The flow's extraction read the fill ends up to 4 ps off (Z7)
     - flow/close.tcl, flow/edits.tcl, Makefile
   * - Fixed leaf slew aim, no pin repeater, LVT root buffer of core_clk
     - The tree came out a level deeper and over the insertion bound (Z8)
     - flow/cts.tcl, flow/settings/\*/cts.tcl
   * - Added spare islands count the cells that they reach from where they
       can stand
     - The compact part's scan stage stopped on an island that reached none
       of its last cells
     - flow/spares.tcl
   * - The interface document on the kernel register while tready is held
     - States Z6's rule
     - Interface document, Frame starts while resynchronizing

Figures
-------

=======================================  ==============  ==============
Figure                                   Standard        Compact
=======================================  ==============  ==============
Setup WNS at SS, func                    +0.1 ps         +9.2 ps
Hold WNS, func, worst corner             +0.9 ps (FF)    +2.6 ps (FF)
Hold WNS, shift, worst corner            +7.8 ps         +2.6 ps
Mean clock insertion at SS               312.7 ps        317.2 ps
Skew outside the port branches at SS     31.7 ps         36.0 ps
SRAM clock advance                       38.9-48.0 ps    42.4-56.6 ps
IR drop                                  1.78%           1.38%
Hold buffers                             1,770           1,979
Workload power (idle)                    38.285 mW       38.373 mW
                                         (3.078 mW)      (3.187 mW)
SLVT share                               15.3%           15.3%
Synthesized cells                        20,794          20,794
=======================================  ==============  ==============

Release 5.0
===========

Status
------

Repeated core resets could move the two input streams apart until the kernels
of one frame were paired with the tiles of another, with no flag (row Z1 of
the design review). In release 5.0 each port takes a frame start in RESYNC only
when it cannot put its stream two frames ahead of the other, so the kernels of
a frame only ever meet its own tiles after any sequence of core resets at any
source rates (run `reset_distance`_). Both parts are new layouts of the mended
RTL, and both gave SIGNOFF PASS with the record renewed: the standard part in
run `signoff15`_ (final DEF be6d9887) and the compact part in run
`signoff16`_ (final DEF 0e28bfdf), on the sources of commit 5407370.

Release 5.0 is commit f0dcf8a. In a fresh clone of it beside the lock, with an
empty build folder, one ``make signoff SIGNOFF_FLAGS=--release`` gave **SIGNOFF
PASS frc_sampler** and **SIGNOFF PASS frc_sampler_compact** with the same final
DEFs and every own check of both parts passing (run `release10`_). CI passed 17
of 17 steps on that commit.

Releases 1.0 to 4.1, release 2.2 among them, are not rebuilt with the mend and
carry the fault. ``make release-2.2`` and the other release targets rebuild
them as they were released.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - In RESYNC each port stops in front of every beat that could start a
       frame, registers the beat on offer and takes a frame start only under
       the rule of Frame starts while resynchronizing
     - A core reset moved one stream's next start on by a frame while the
       other's stayed (Z1)
     - rtl/frc_fill_port.sv, rtl/frc_kernel_port.sv, rtl/frc_sequencer.sv
   * - fill_tready and kern_tready are 0 for two cycles after a core reset,
       and tile 0 of the first frame after a core reset is not loaded before
       the NPU offers a kernel beat
     - The ports must see a beat before they take it, and no frame start can
       be taken before the other stream has shown its position (Z1)
     - Interface document, Resets and Frame starts while resynchronizing
   * - The fill port reads the beat on offer back from its free skid entry,
       and the new flop of fill_tvalid stands with the handshake registers
     - Flops of their own on the fill pins missed hold at FF by 2.4 ps
       (run reset_distance)
     - rtl/frc_fill_port.sv, flow/settings/\*/floorplan.tcl and cts.tcl
   * - Testbench runs resets_fill_ahead and resets_kernels_ahead, new checks
       of the reset exit in every run, the latency run measured on a second
       frame
     - Cover Z1, which both runs show on the RTL of release 4.1
     - tb/frc_sampler_tb.sv
   * - The reference model's event kind 5 and the frame-start rule
     - Show the fault and its mend at transaction level
     - model/frc_model.py
   * - The power window at edges 1550 to 4622, and the idle bench's idle with
       both readies low
     - The workload's steady state comes two cycles later
     - signoff/frc_sampler_shared.toml, tests/power/frc_idle_tb.sv
   * - The interface document on fill_tuser, half-taken writes at a
       configuration reset, discarded short tiles and the fill rates
     - Z2 to Z5
     - Interface document

Figures
-------

=======================================  ==============  ==============
Figure                                   Standard        Compact
=======================================  ==============  ==============
Setup WNS at SS, func                    +10.2 ps        +1.3 ps
Hold WNS, func, worst corner             +2.0 ps (TT)    +1.7 ps (FF)
Hold WNS, shift, worst corner            +7.9 ps         +8.4 ps
Mean clock insertion at SS               328.8 ps        323.3 ps
Skew outside the port branches at SS     36.0 ps         31.6 ps
IR drop                                  1.58%           2.26%
Hold buffers                             1,823           2,095
Workload power (idle)                    38.333 mW       38.241 mW
                                         (3.332 mW)      (3.135 mW)
Synthesized cells                        20,583          20,583
=======================================  ==============  ==============

Release 4.1
===========

Status
------

``make signoff`` now builds and signs off both
parts, the standard part and then the compact part, each in its own build
folder with its own configuration, locked limits and own checks, and fails when
either fails (row Y1 of the design review). Release 4.1 is commit 0f6ecca. In
a fresh clone of it beside the lock, with an empty build folder, one ``make
signoff SIGNOFF_FLAGS=--release`` gave **SIGNOFF PASS frc_sampler** and
**SIGNOFF PASS frc_sampler_compact**, final DEFs fdf8fda6 and 071a731c, which
are release 4.0's, and every own check of both parts passing (run
`release9`_). CI passed 17 of 17 steps on that commit. The figures of both
parts are therefore those of release 4.0 (runs `signoff13`_ and
`signoff14`_).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - ``make signoff`` signs off both parts, one after the other, with each
       part's verdict and a last line naming both. ``make signoff-part``
       signs off one part.
     - The compact part is a level with its own limits (Y1)
     - Makefile
   * - CI places the compact part, proves its placed netlist and runs its
       early sign-off and floorplan check
     - Every level in CI (Y1)
     - tests/run.sh
   * - A short README, and the user guide with the commands, the parts, the
       settings readers and the rebuilds
     - Y2
     - README.md, doc/user_guide.rst
   * - Each input group's hold with and without the stated drivers, in both
       modes at SS and FF, in the integration notes
     - The model sessions' hold figures, traced (Y3)
     - ``make input-hold``, doc/integration.rst
   * - Rebuild targets of releases 3.0, 3.1 and 4.0
     - Y4
     - mk/release.mk

Input hold of the timing models
-------------------------------

The model sessions time the inputs without the SDC's driving cells. They gave
a worst hold of -0.2 ps in func at FF and -11.1 ps in shift at SS on the
compact part, and +0.7 and +20.7 ps on the standard part (run `model_hold`_).
The shift figures belong to different paths. On the compact part scan_en
reaches the cfg_clk register u_registers.status[5] through its input buffer
alone, and that hold counts from core_clk's mean arrival, which the stated
driver delays 23.1 ps more than cfg_clk's at SS, so 27.2 ps of its +16.1 ps
rest on the drivers. On the standard part three hold buffers stand ahead of
scan_en's input buffer, and the worst path at SS is register to register. The
func figures are the fill inputs' hold at FF, which keeps +1.9 and +1.7 ps with
the stated driver. No fault of the compact layout was found, and neither layout
changed.

Open
----

The open items of release 4.0 stay open: the thin setup margin at SS, the SRAM
input hold margin over the flow's extraction gap, the compare points matched
by random cycles, the tester's figure, sampled DRC and the SRAM estimates. The
compact part's scan_en hold at its cfg_clk registers rests 27.2 ps on the
stated drivers at SS, which the integration notes give (section Input hold and
the stated drivers). ``make release-4.0`` signed off both parts of release 4.0
again and gave both of its DEFs (run `rebuild40`_). The targets of releases
3.0 and 3.1 were not run themselves. Runs release6 and release7 ran those
commits' own sign-off in fresh clones, and run release9 shows the main line's build giving
the DEFs of releases 3.1 and 4.0.

Release 4.0
===========

Status
------

Release 4.0 makes the block in two parts of one design, chosen with the make
variable ``PART`` (see the specification, section Parts). The standard part
is release 3.1. After the part switch and every other change of release 4.0,
its flow in a fresh build gave floorplan DEF 7b2f0896, placed DEF 6d11efd0 and
final DEF fdf8fda6, which are release 3.1's (run `standard40`_). The compact part is a
new layout of the same sources for a slot of the chip that is at most 157.4 um
high. Its die is 283.932 by 157.14 um (44,617 um2), with the standard part's
width, bank row, ports and pin order (run `compact_fp`_). ``make signoff
PART=compact`` with ``SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS
frc_sampler_compact** on final DEF 071a731c (run `signoff14`_). Release 4.0 is commit e148408. Two fresh clones of
it beside the lock, with empty build folders, gave **SIGNOFF PASS
frc_sampler** and **SIGNOFF PASS frc_sampler_compact** with ``make signoff
SIGNOFF_FLAGS=--release``, the same final DEFs and every own check passing
(run `release8`_).

Release 2.2 stays the 1.0625 GHz part, and ``make release-2.2`` rebuilds it
from its commit (last in run `rebuild22b`_).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - The part switch: ``PART`` chooses the settings folder, the sign-off
       configuration with the shared include and the part's locked limits,
       the build folder and the templates, and the hand-off views take the
       part name
     - Two parts from one set of sources, the standard part unchanged (X2,
       X4)
     - Makefile, flow/settings/, signoff/
   * - Strict settings readers that take plain assignments alone
     - A reader that skips Tcl control flow can give the flow and the
       scripts different values (X2)
     - flow/read_settings.tcl, scripts/flow_settings.py
   * - Floorplan check targets from the part's settings, pending rows keyed
       by part name
     - The compact part cannot meet 47% and 1.6 (X1)
     - scripts/check_floorplan.py, checks.tcl of each part
   * - The compact floorplan: 566 rows, the queue pair 5 um off the south
       edge, the queue columns budgeted on their own
     - The 157.4 um slot, the south pins under the queue (X3, X5)
     - flow/settings/compact/floorplan.tcl
   * - The compact part's SRAM taps driven by BUFx12, its SRAM clock gates
       stood on their sites before legalization
     - Hold buffers on the SRAM inputs, and a gate 3.45 um from its pin
     - flow/settings/compact/common.tcl and cts.tcl
   * - Hold buffers counted by class, the register-to-register ones traced
       to their clock offsets
     - U1
     - ``make hold-classes``
   * - Compare points of the sign-off's RTL check listed by register family
     - U2
     - ``make rtl-points``
   * - The two-part hand-off check
     - X4
     - ``make two-parts``
   * - A floorplan judged at global route: track use by region and layer,
       nets across the queue columns, the units' places
     - The compact part's south band and queue columns (X3)
     - ``make congestion``

Targets
-------

The figures are those of the compact part's sign-off (run `signoff14`_) unless
the table names another run.

==========================================  =======================  ==========================================
Target                                      Bound                    Compact part
==========================================  =======================  ==========================================
Setup WNS at SS, func                       at least 0               +0.7 ps, fill inputs
Setup at TT and FF, func                    at least 0               +62.2 ps, +92.3 ps
Setup in shift, SS / TT / FF                at least 0               +1,200.3, +1,291.7, +1,339.6 ps
Hold WNS func, SS / TT / FF                 at least 0               +20.9, +8.3, +2.0 ps
Hold WNS shift, SS / TT / FF                at least 0               +16.5, +15.7, +8.3 ps
Hold buffers                                at most 2,352            2,025 (1,013 on the fill inputs)
SRAM clock advance                          50 +- 20 ps              36.9 to 51.7 ps
SRAM clock gates                            within 3 um              1.76 to 1.83 um
Clock tree check                            passes                   passes, core_clk insertion 293.2 ps at
                                                                     SS by the sign-off
Latency, throughput                         26 cycles, 2.0           23 cycles, 2.0 cycles per pixel
SLVT share                                  at most 28%              15.8% of 25,488 cells
Static IR drop, macros at 5.08 / 1.69 mW    at most 3%               1.77% (12.41 mV)
Die                                         at most 44,700 um2       44,617 um2, 283.932 by 157.14 um
Pins                                        release 3.1's edges      the same edges and order, north and
                                            and order                south pins at release 3.1's x (run
                                                                     `compact_fp`_)
Logic cell to the nearest spare island      at most 40 um            37.0 um, 18 islands of 12 cells
Sign-off power                              reported                 57.48 mW (release 3.1 57.95 mW)
Power run, workload (idle)                  reported                 38.100 mW (3.553), release 3.1 38.572
                                                                     (3.917)
Utilization of the core                     measured                 56.2% (release 3.1 49.3%)
DRC, LVS, routing                           clean                    0 DRC and 0 router violations, LVS
                                                                     passes
==========================================  =======================  ==========================================

The compact part has 20,338 synthesized and 25,704 placed cells (26,049 in
release 3.1), 4,581 registers, 268,329 um of wire and 56.2% utilization at
sign-off (49.3% in release 3.1).

Hold buffers
------------

Release 3.1's notes reported only the 1,092 hold buffers on the fill inputs
(U1). ``make hold-classes`` counts every hold buffer of a final netlist under
the first rule that its chain meets: data port, SRAM input, register to
register, test port (see the specification, section Hold buffers).

==========================================  ==========================  ==========================
Class                                       Release 3.1, standard part  Compact part
==========================================  ==========================  ==========================
Fill inputs                                 1,092                       1,013
Kernel inputs                               174                         167
AXI4-Lite inputs                            32                          32
out_tready                                  2                           4
scan_en                                     6                           0
SRAM inputs                                 434                         310
Register to register, data                  202                         195
Register to register, scan inputs only      410                         304
Total                                       2,352                       2,025
==========================================  ==========================  ==========================

The standard part's figures are those of run `holds31`_ and the compact
part's those of run `signoff14`_. Most data buffers between registers lie on the
paths from the fill entries to the tile loader, whose registers stand a few
picoseconds after the entries' branches, and most scan buffers on direct
paths to a scan input, where the hold uncertainty, the derates and the repair
margin decide more than the skew.

RTL compare points
------------------

The sign-off's RTL check passes while some compare points rest on random
cycles, and release 3.1's notes did not list them (U2). The review's figure of
760 was not found in any output read. ``make rtl-points`` reads a sign-off
output and lists those points by register family. Release 3.1's output (run
`signoff13`_) leaves 212 of 15,970 points to random cycles, against 401 of
14,467 in release 2.2, and all 212 are next states of registers that hold
products or sums: u_blender.rounded (22), u_blender.weighted_a (32),
u_horizontal_filter.product (54), u_horizontal_filter.filtered_value (24) and
u_vertical_filter.column_sums (80). The project's equivalence (``make
equiv``) proves the synthesized netlist against the RTL at the 87 outputs,
the 2,132 macro inputs and 183 sequential inputs for every input sequence with
scan_en at 0, and pairs all 4,642 stores of the synthesized netlist by name
with the placed and the final netlist. Every function of the 212 points that
reaches a port or a macro is therefore proved, but not the match of those
flops to the RTL registers of their names (run `rtl_points`_).

Open
----

* Setup at SS on the compact part passes by 0.7 ps, on the fill inputs, as
  release 3.1's passes by 1.2 ps, so a new layout of these sources can miss
  by a few picoseconds. The designed wire of the plan (rows T1 and T3) was
  budgeted but not built.
* The SRAM-input hold margin still covers the flow's extraction gap without
  removing its cause (run `sram_lock`_).
* The tester's accuracy of +-0.25 ns is the project's stated figure for the
  test floor, not a tester's data sheet.
* DRC is sampled, the SRAM figures are estimates on typical-only abstract
  models, and the release rebuilds cannot compare the lock.
* No full proof pairs the 212 flops on random cycles with the RTL registers
  of their names, so a scan read of them matches the RTL on random cycles
  only.

Release 3.1
===========

Status
------

Release 3.1 is the part of the processor's faster bin: the function,
registers, ID (0x46524302), ports, pin order and outline of releases 2.2 and
3.0, with core_clk at 833 ps and cfg_clk at 1,666 ps. ``make signoff`` with
``SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS frc_sampler** with 29 checks
passed, and every own check of the layout passed (run `signoff13`_, sources of
commit ``06d3bd2``, final DEF fdf8fda6). The pending list is empty. The
hand-off views read back equal to the sign-off, the integration figures come
from this layout, and the trial metal-only change passes its frozen check and
equivalence (runs `handoff8`_ and `trial31`_). Release 3.1 is commit
``ba41836``. A fresh clone of it beside the lock, with an empty build folder,
gave **SIGNOFF PASS frc_sampler** with ``make signoff SIGNOFF_FLAGS=--release``
(30 passed, lock and record among them), the same final DEF and every own
check passing, and CI passed 11 of 11 steps (run `release7`_).

Release 2.2 stays the 1.0625 GHz part. ``make release-2.2`` exported its
commit, rebuilt both its layouts and gave SIGNOFF PASS for frc_sampler_eco2,
with both final DEFs equal to the released ones (run `rebuild22b`_).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - The fill input window measured on release 3.0's layout, per class of
       fill end, on the sign-off's parasitics and the flow's extraction
     - Every means is budgeted from measured figures (N1, T2, T5)
     - ``make fill-window``, flow/fill_window.tcl
   * - Fill entries at the register mean, their hold repaired last on
       extracted wires with BUFx6f_ASAP7_75t_SL alone to 2 ps, ends left
       under the margin trimmed by their driving cell's variant
     - Setup at SS on the fill inputs (N1)
     - flow/port_hold.tcl, flow/eco.tcl
   * - Delay levels above the tree's early leaves
     - Skew outside the port branches (N2)
     - flow/cts.tcl
   * - Port branches aimed again on extracted wires at the ECO stage, by a
       tree buffer at the branch buffer's input
     - Branches landed up to 33 ps off their offset once routed (N2)
     - flow/port_aim.tcl
   * - Clock tree check over the registers outside the port branches and
       each branch against its offset, at SS, TT and FF
     - N2
     - scripts/check_clock_tree.py, flow/clock_tree.tcl
   * - SRAM clocks take up to two delay buffers at their tap, 220 um reach
     - Four SRAM advances outside 50 +- 20 ps (N3)
     - flow/sram_clocks.tcl
   * - The specification's test procedure states the tester's window, and
       the shift constraints follow it
     - N4
     - constraints/frc_sampler.shift.sdc, signoff/frc_sampler.toml
   * - Integration figures from the 1.2 GHz layout, metal-only trial with
       equivalence
     - N5
     - doc/integration_figures.rst, runs handoff8 and trial31

Figures
-------

=========================================  =====================  =====================
Figure                                     Release 3.0            Release 3.1
=========================================  =====================  =====================
Setup WNS func SS / TT / FF                -22.0 / +48.2 / +82.2  +1.2 / +62.4 / +90.2
Hold WNS func SS / TT / FF                 +23.7 / +13.0 / +1.6   +15.6 / +8.2 / +1.8
Hold WNS shift SS / TT / FF                +23.7 / +13.0 / +1.6   +20.4 / +17.4 / +7.0
Hold cells on the fill inputs              332                    1,092
Skew outside the port branches, SS         73.2 ps                30.6 ps
SRAM clock advance                         -2.6 to 78.2 ps        40.3 to 63.2 ps
SLVT share                                 14.0%                  15.4%
Placed cells, cell area                    26,089, 3,949 um2      26,049, 4,049 um2
Utilization                                49.1%                  49.3%
IR drop                                    1.34%                  1.03%
Workload / idle power (power run)          37.400 / 3.443 mW      38.572 / 3.917 mW
Sign-off power                             56.78 mW               57.95 mW
=========================================  =====================  =====================

Release 3.0's figures are those of run `signoff12`_, release 3.1's those of run
`signoff13`_. Times are in ps.

Open
----

Setup at SS passes by 1.2 ps, on fill_tvalid to the valid register, so a new
layout of these sources can miss by a few picoseconds: the fill inputs take
whole delay cells, and the handshake branch is aimed on estimates and lands
within about 10 ps of its offset. The designed wire of the plan (rows T1 and
T3) was budgeted but not built. The SRAM-input hold margin still covers the
flow's extraction gap without removing its cause. The tester's accuracy of
+-0.25 ns is the project's figure for the test floor. DRC is sampled, and the
SRAM figures rest on typical-only abstract models.

Release 3.0
===========

Status
------

Release 3.0 is the part of the processor's faster bin: the function,
registers, ID (0x46524302), ports, pin order and outline of release 2.2, laid
out anew with core_clk at 833 ps and cfg_clk at 1,666 ps, with the port delays
kept in picoseconds. It is **not signed off**. ``make signoff`` with
``SIGNOFF_FLAGS=--record`` gave **SIGNOFF OPEN frc_sampler** with 28 checks
passed and slack open, because setup at SS misses by 22.0 ps on the fill
inputs alone, and the own clock tree check failed (run `signoff12`_, final
DEF cb3a7428). A fresh clone rebuilt the same final DEF. Both misses and the
hold cells on the fill inputs stand in ``tb/pending`` with their cause, so the
release bars of ``--release``, which allow nothing open, cannot pass. Release
3.0 is commit ``9d2a46b``. A fresh clone of it beside the lock, with an empty
build folder, gave **SIGNOFF FAIL** with ``make signoff SIGNOFF_FLAGS=--release``
(29 passed, lock and record among them, slack failed), the same final DEF and
the same own checks, and CI passed 11 of 11 steps (run `release6`_).

Release 2.2 stays the 1.0625 GHz part. ``make release-2.2`` exported its
commit, rebuilt both its layouts and gave SIGNOFF PASS for frc_sampler_eco2,
with both final DEFs equal to the released ones (run `rebuild22`_).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - Release 2.2's frame-done flag, ID and bench folded into the sources
     - The main line lays out the released function (L1, L3)
     - rtl/, model/, tb/
   * - Ten faults of the frame-done logic kept as fault entries
     - The mutant draw holds none there (L2)
     - tests/faults/, faults check 10 of 10
   * - Vertical filter registers split products and sums every tap in its
       second stage, the horizontal filter and blender take radix-4 digits a
       stage early, the address unit forms frame B's address at issue
     - 833 ps with no added cycle (M2), latency 23 cycles
     - rtl/, specification
   * - The queue's offset bits get a read select of their own
     - The address unit's paths started behind the wide data select
     - frc_kernel_queue
   * - Handshake registers, reset copies and their gates in regions at the
       fill, kern and out pins, fill_tvalid only selecting between two next
       states, and the fill entries clocked by eight gates each
     - fill_tready and the port budgets at 833 ps (M1)
     - rtl/frc_fill_port.sv, flow/
   * - Port clock branches, fill hold repaired on extracted wires only with a
       margin of its own
     - The fill inputs' hold and setup window (J3)
     - flow/port_clocks.tcl, flow/port_hold.tcl
   * - SRAM clock gates locked through every repair, SRAM inputs repaired to
       14 ps of hold
     - J2, J4
     - flow/sram_clocks.tcl

Targets
-------

The figures are those of signoff12 unless the table names another run.

==========================================  =======================  ==========================================
Target                                      Bound                    Release 3.0
==========================================  =======================  ==========================================
Setup WNS at SS, func                       at least 0               -22.0 ps, fill inputs only (missed)
Setup at TT and FF, func                    at least 0               +48.2 ps, +82.2 ps
Setup in shift, SS / TT / FF                at least 0               +1,575.0, +1,702.8, +1,776.4 ps
Hold WNS at SS, TT, FF, both modes          at least 0               +23.7, +13.0, +1.6 ps
Hold cells on fill input paths              none                     332 (missed)
fill_tready at SS, both launch points       at least 0               +39.9 and +38.3 ps (flow's extraction)
Latency, throughput                         26 cycles, 2.0           23 cycles, 2.0 cycles per pixel
SLVT share                                  at most 28%              14.0%
Static IR drop, macros at 5.08 / 1.69 mW    at most 3%               1.34%
Die, outline, pins                          release 2.2's            50,826.7 um2, the same outline and pins
SRAM clock gates                            within 3 um              1.74 to 2.38 um
Insertion delay, skew                       330 ps, 47 ps            289.3 ps, 73.2 ps (missed)
Workload power at 1.2 GHz                   reported                 37.400 mW, idle 3.443 mW
==========================================  =======================  ==========================================

The block has 20,338 synthesized and 26,089 placed cells, 4,581 registers
(4,072 in release 2.2), 3,949.4 um2 of cells and 49.1% utilization.

Open
----

* Setup at SS on the fill inputs and the hold cells on them. A fill input's
  hold at FF is timed from the reference register's early arrival with no
  credit for the clock path they share, and a delay cell or a branch that is
  earlier by fewer cells buys hold at FF at about twice its cost in setup at
  SS, within a sign-off bound of 41.7 ps on every port register. The best
  layout of 14 (runs `fill_branch`_ and `closure3`_) missed by 14.2 ps with
  a 2 ps hold margin on the fill inputs, which the sign-off read 1 ps short
  of hold, and the kept one keeps 5 ps.
* The own clock tree check: skew 73.2 ps against 47 ps, from the port
  branches, and the SRAM clocks of A0, A1, B1 and Q0 outside the advance band.
* The flow-to-sign-off gap at the SRAM inputs is covered by margin, its cause
  in the flow's extraction not removed (run `sram_lock`_).
* The hand-off views read back equal to the sign-off at every mode and corner
  (run `handoff7`_), but the integration figures were not renewed and still
  give release 2.2's. The trial metal-only change ran only its frozen check
  (run `trial30`_).

Release 2.2
===========

Status
------

Release 2.2 is tagged ``release-2.2``. It adds the frame-done flag in STATUS
bit 9 and reads ID 0x46524302, and it is made in the metal layers of the
release 2.1 layout alone, on 17 of its 252 spare and tie cells.
``make signoff`` rebuilds the release 2.1 layout from the release 2.1 sources,
which stay as they are on the main line, stops unless its final DEF equals
release 2.1's (c5892ec6), applies the patch to a copy and signs that off with
its own configuration, ``signoff/frc_sampler_eco2.toml``. With
``SIGNOFF_FLAGS=--record`` it gave **SIGNOFF PASS frc_sampler_eco2** with 29
checks passed, the frozen check among them (antenna, rebuilt, levels, faults
and record not applicable), the project's equivalence job proved the changed
netlist equal to the patched RTL, and every own check passed (run
`signoff11`_). The changed layout's final DEF is af9faee4. Release 2.2 is
commit ``a5a86a1``: a fresh clone of it beside the lock, with an empty build
folder, gave **SIGNOFF PASS frc_sampler_eco2** with
``make signoff SIGNOFF_FLAGS=--release`` (30 checks passed, lock, record and
frozen among them), the same final DEF, the equivalence job and every own check
passing, in 22 min 38 s, and CI passed 14 of 14 steps (run `release5`_). The
figures below come from signoff11 unless another run is named.

The new RTL, bench and model are patches in ``eco/`` that make applies to a
copy of the sources (``eco/eco2_rtl.patch``, ``eco/eco2_bench.patch``), and
the change itself is the metal-only patch ``eco/eco2.metal`` with its list of
used spares ``eco/eco2_spares.txt``. The interface document gives the flag and
the ID, and the specification gives how the change is built.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - STATUS[9] FRAME_DONE, sticky and cleared by writing 1 with wstrb[1],
       set by the output beat with out_tuser[1] = 1
     - Software learns when a frame's last beat has left the block
     - ``eco/eco2_rtl.patch``, interface
   * - The handshake is registered beside the output port in island out, held
       a second core_clk cycle in island south3, and the flag is a spare flop
       on a cfg_clk leaf in island axil with its clear and reset in front of D
     - A frame end in either core_clk cycle of a cfg_clk cycle is never lost,
       and a clear in the same cfg_clk cycle leaves the flag set (K1, K3)
     - ``eco/eco2.metal``, run `eco2_patch`_
   * - ID 0x46524302: two spare XOR2 gates flip read data bits 1:0 as the ID
       is read
     - Synthesis folded the ID constant into the read logic, so no net holds
       it (K2)
     - ``eco/eco2.metal``
   * - The three used spare flops join scan chains 14, 11 and 15 by
       reconnection
     - Test coverage of release 2.1 is kept, and every chain shifts
     - ``eco/eco2.metal``, run `signoff11`_
   * - ``make signoff`` checks the rebuilt base before it applies the change,
       and the 2.1 trial patch was run on the release base first
     - The change must be made on the released database (K4)
     - ``mk/eco2.mk``, run `base22`_
   * - The own checks of spares, scan, clock tree, SLVT, gated share and power
       read the list of used spares
     - A used spare is no fault and counts as design logic, and the distance
       figure is given to the unused islands
     - ``scripts/used_spares.py``, run `checks22`_
   * - The 2.2 bench checks the flag and the ID in every run, and the limits
       run records the fields of each beat as sent
     - The new function is tested, and the limits run now passes under the
       project's simulator as well (G3, H6)
     - ``eco/eco2_bench.patch``, run `bench22`_
   * - The hand-off read-back times the block on the sign-off's timer
     - The layout tool's timer gave a net held by scan_mode no slew and chose
       another reference register, so two ends parted by 5.01 ps (J1)
     - ``flow/handoff_spef.tcl``, run `handoff6`_

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 14 10

   * - Target
     - Required
     - Release 2.2
     - Release 2.1
     - Run
   * - Cells added, removed, moved or resized against 2.1
     - 0, fill included, frozen check passing
     - 0, frozen 10 of 10 (17 nets added, 34 rerouted)
     - -
     - signoff11
   * - Setup at SS, func, OCV and uncertainty
     - >= +15 ps
     - +16.9 ps (TNS 0), TT +113.4, FF +159.7 ps
     - +17.3 ps
     - signoff11
   * - Hold at SS / TT / FF, func
     - >= 0
     - +24.9 / +17.6 / +2.3 ps
     - the same
     - signoff11
   * - Setup at SS / TT / FF, shift
     - >= 0
     - +1,650.2 / +1,750.5 / +1,799.3 ps
     - +1,650.4 / +1,749.8 / +1,801.0 ps
     - signoff11
   * - Hold at SS / TT / FF, shift
     - >= 0
     - +24.9 / +17.6 / +2.3 ps
     - the same
     - signoff11
   * - Scan
     - every used spare flop in a chain, every chain shifts
     - 3 flops in chains 14, 11, 15; 16 chains shift
     - 16 chains
     - signoff11
   * - Workload power (project's power run)
     - within 0.1 mW of 31.042 mW
     - 31.027 mW (idle 2.909 mW)
     - 31.042 mW
     - signoff11
   * - Signal pins and LEF
     - equal to 2.1's
     - LEF the same file, pins unchanged
     - -
     - handoff6
   * - Throughput, latency
     - 2 cycles per pixel, <= 26 cycles
     - 2.0, 23
     - 2.0, 23
     - signoff11
   * - Mean register insertion of core_clk at SS (cfg_clk)
     - <= 330 ps
     - 306.2 ps (308.9 ps)
     - 306.2 ps (309.1 ps)
     - signoff11
   * - Static IR drop, die area
     - <= 3%, <= 51,000 um2
     - 1.12%, 50,827 um2
     - the same
     - signoff11

The spare check's worst distance from a logic cell to an unused spare is
37.6 um (limit 40), SLVT is 9.6%, and 3,844 of 4,075 flops are behind a clock
gate (94.3%). Coverage is 99.3% of lines and 98.9% of branches, and every
drawn mutant was caught.

Hand-off
--------

The hand-off views of release 2.2 come from the changed layout
(``make handoff HANDOFF_LAYOUT=build/eco2/layout``) and were read back against
its sign-off. The LEF is the same as release 2.1's, and every end of the block
on the hand-off SPEF equals the sign-off's slack (run `handoff6`_). The
integration notes give the new flag, the ID, the used spares and the islands
that remain.

Open at release 2.2
-------------------

- Setup at SS closes with 16.9 ps, 1.9 ps above the bound, on fill_tdata[208]
  through two HB3 delay cells (J3). It is the first item of the next new
  layout (run `sram_gates`_).
- Hold at FF closes with 2.3 ps at bank A0's wd_in[40], and the sign-off
  reads SRAM-input hold 8.1 ps below the flow at that pin (J4, run
  sram_gates).
- The SRAM clock gates of A1, B1 and the queue macros stand 8 to 16 um from
  their macro. The clock tree stage's setup repair moved them, and locking
  them waits for the next new layout (J2, run sram_gates).
- By the bounds of release 2.1, the hold buffers off the SRAM inputs draw
  0.126 mW against a class bound of 0.124 mW. The target of release 2.2 is the
  total alone, which is met.
- 243 nets cross the edge of the abutted pairs 1 and 2, and the kernel-queue
  macros and their logic are not bound to a region.
- The sign-off's mutant draw holds no mutant of the new logic. Ten hand-made
  faults of it were each caught by the bench, but they are not kept as
  fault entries of the sign-off (run bench22).
- The main line keeps the locked bench of release 2.1, whose limits run still
  fails under the project's simulator (``make bench-sim``). The bench of
  release 2.2 passes there.
- The equivalence job's second step matches registers by the proof, not by
  name, because the used spare flops keep their spare names.
- A spare flop clocked behind a spare clock gate becomes the last register of
  core_clk, and on the 2.1 trial it raised core_clk's skew from 24.7 to
  50.6 ps, over the clock tree check's 47 ps (run checks22). Release 2.2 uses
  no spare clock gate.
- The sign-off's DRC reads 105 of the die's 522 windows a draw and does not
  name them, so the windows that no draw read are unchecked by it.
- The sign-off's RTL check rests 401 of its 14,467 compare points on random
  cycles. The project's equivalence job proves the changed netlist.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (C1).
- The release rebuilds cannot compare the lock. Release 1.0 keeps the
  findings that release 1.1 fixed (V2, E6, E1).
- The SRAM figures rest on the kit's typical-only abstract models and are
  estimates.

Release 2.1
===========

Status
------

Release 2.1 is commit ``f1f4201`` (tag ``release-2.1``). It is a new layout of the release
2.0 RTL, built by the flow of commit ``27abe9d`` (layout tree2d of run
`tree2`_). Two builds of that commit gave the same final DEF, sha256
c5892ec6. ``make signoff SIGNOFF_FLAGS=--record`` on it gave **SIGNOFF PASS**
with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), and every own check passed (run `signoff10`_). The figures below
come from that run unless another is named. A fresh clone of the release commit
beside the lock, with an empty build folder, gave **SIGNOFF PASS** with the
release bars (29 checks, lock and record included) and the same DEF in
19 min 35 s, every own check passed, and CI passed 9 of 9 steps (run
`release4`_).

The RTL, the testbench, the cases and the locked limits are those of release
2.0, so the function is checked by exactly the runs of release 2.0. The
synthesis and floorplan are kept as well, so the outline, the signal and
supply pins and the macro places are release 2.0's.

Changes
-------

Release 2.0 lost most of its setup margin, 65 ps of clock insertion and a
thousand hold buffers against release 1.1. Run `trace`_ measured the loss on
three layouts by the sign-off's measure before any 2.1 layout was built. The
SRAM clock gates cost 25.1 ps of mean insertion, one more trunk level. The
channel regions cost another 39.9 ps, because they kept every tree cell out of
the channels and the tree builder fell back to a deep tree from the clock pin.
Tree-stage probes on the 2.0 placement showed which change returns each share,
and runs `tree1`_ and `tree2`_ built the layouts. Review rows H1 to H6 and Q1
to Q4 of the design review give each finding with its cover.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - The tree is built with the channel regions lifted and a skew limit of
       70 ps instead of 30 ps, and the leaves aim at a larger slew
     - The tree builder keeps about 57 ps of its limit back for routing, so
       under 30 ps it built its deep form, 8 to 12 levels from the pin. The
       mean depth is now 5.1 buffers against 8.9 (run tree2).
     - ``flow/cts.tcl``, ``flow/settings/cts.tcl``,
       ``flow/channel_regions.tcl``
   * - The tree and repair cells that stand in a channel strip after the
       repairs are joined to that channel's region before legalization
     - Of the tree buffers that feed channel registers, 32 of 36 leaf and 12
       of 28 upper buffers now stand in their strip (0 of 105 in 2.0)
     - ``flow/channel_regions.tcl``
   * - The clock tree stage repairs func hold only where it misses, and the
       ECO stage repairs it on extracted wires with its 10 ps margin. Shift
       hold keeps a 5 ps margin at the clock tree stage.
     - The placement estimates read the fill band's clock about 14 ps later at
       FF than extraction does, and a 5 ps margin gave each fill input a
       second delay cell (tree1). Without the shift margin a late shift
       repair put a delay cell on a func setup path (tree2).
     - ``flow/settings/cts.tcl``
   * - cfg_clk's delay chain is trimmed after the whole-buffer steps, by one
       buffer more or less and by sizing the chain's buffers
     - Whole BUFx4 steps of about 40 ps left cfg_clk 19.8 ps ahead of core_clk
       at SS by the sign-off's measure. It is now 2.9 ps behind (tree2).
     - ``flow/load.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl``
   * - The router keeps back 10% of the tracks of M6 and M7 instead of 25%
     - One gcell edge over bank A2, where the write data of pairs 1 and 2
       cross on M6, overflowed in global routing (tree2)
     - ``flow/settings/route.tcl``
   * - 21 islands of spare cells are placed in the stitch stage, after the
       scan chains and before legalization
     - Spares let a later fix go in with new metal masks alone (see Spare
       cells)
     - ``flow/stitch.tcl``, ``flow/spares.tcl``,
       ``flow/settings/spares.tcl``
   * - ``make check-spares`` checks the islands, and the own checks set the
       spares aside or count them apart
     - A spare is not part of the design's function, and a spare flop is in
       no chain and takes no clock
     - ``scripts/check_spares.py`` and the other checks
   * - The power run splits the power into classes of cells and judges each
       against bounds fixed before the first 2.1 layout
     - Review finding H5. The clock gates' power is shown apart from the
       tree (runs `power_plan21`_ and `power2`_).
     - ``scripts/power_run.py``, ``tests/power/``
   * - ``make metal-change`` and ``make metal-change-config`` add a
       metal-only change stage and its sign-off template
     - A change that only reconnects existing cells must leave the base
       layers as they are (see Metal-only changes)
     - ``mk/metal.mk``, ``flow/metal_change.tcl``,
       ``scripts/metal_patch.py``, ``signoff/metal_template.toml.in``

No gate's enable is registered a cycle ahead, because every enable arrives in
time. The enable setup slack at SS is 168.8 ps or more.

=========  =======  =======  =======  =======  =======  =======  =======  =======
Figure     A0       B0       A1       B1       A2       B2       Q0       Q1
=========  =======  =======  =======  =======  =======  =======  =======  =======
Advance    34.8     47.9     40.2     41.5     43.9     47.6     37.9     42.1
ENA setup  +317.8   +304.2   +386.3   +398.8   +303.0   +279.0   +168.8   +190.5
=========  =======  =======  =======  =======  =======  =======  =======  =======

The advance is each SRAM's clock ahead of the register mean in ps, from the
flow's final report, and the enable setup is the sign-off's slack at SS in ps
at the gate's ENA pin.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 14 14 12

   * - Target
     - Required
     - Release 2.1
     - Release 2.0
     - Release 1.1
     - Run
   * - Setup at SS (0.63 V, 100 C), 5% OCV, func
     - >= 0, and +15 ps for this release
     - +17.3 ps (TNS 0), TT +112.6 ps, FF +161.3 ps
     - +2.1 ps
     - +18.4 ps
     - signoff10
   * - Hold at SS / TT / FF, func
     - >= 0
     - +24.9 / +17.6 / +2.3 ps
     - +21.6 / +14.6 / +5.1 ps
     - +29.2 / +17.2 / +5.8 ps
     - signoff10
   * - Setup at SS / TT / FF, shift (5 ns), scan_en timed
     - >= 0
     - +1,650.4 / +1,749.8 / +1,801.0 ps
     - +1,697 / +1,775 / +1,818 ps
     - +1,630 ps at SS
     - signoff10
   * - Hold at SS / TT / FF, shift
     - >= 0
     - +24.9 / +17.6 / +2.3 ps
     - +21.6 / +14.6 / +5.1 ps
     - +5.8 ps at FF
     - signoff10
   * - Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps)
     - met
     - met, port skew 15.3 ps at SS
     - met, 20.0 ps
     - met
     - signoff10
   * - Mean register insertion of core_clk at SS (cfg_clk)
     - <= 330 ps for this release
     - 306.2 ps (309.1 ps)
     - 373.4 ps (368.4 ps)
     - 308.4 ps (305.3 ps)
     - signoff10, trace
   * - Hold buffers, all and on SRAM inputs (``make sram-hold``)
     - <= 1,410 and 325 for this release
     - 1,315 and 33
     - 2,414 and 544
     - 1,410 and 325
     - signoff10
   * - SRAM clock advance on the register mean
     - 50 +- 20 ps
     - 34.8 to 47.9 ps
     - 44.7 to 68.0 ps
     - 44.0 to 59.2 ps
     - signoff10
   * - Sustained throughput
     - 2 cycles per pixel
     - 2.0
     - 2.0
     - 2.0
     - signoff10
   * - Kernel beat to its output beat
     - <= 26 cycles
     - 23
     - 23
     - 23
     - signoff10
   * - Static IR drop, VDD and VSS
     - <= 3%
     - 1.12% and 0.76%
     - 0.94% and 0.91%
     - 0.82% and 0.65%
     - signoff10
   * - SLVT share of cells
     - <= 28%
     - 9.6% (own check, spares left out)
     - 17.2%
     - 13.2%
     - signoff10
   * - Die area and routed utilization
     - die <= 51,000 um2
     - 50,827 um2, 48.2%
     - 50,827 um2, 48.3%
     - 50,827 um2
     - signoff10
   * - DRC, LVS, routing
     - clean
     - 0 judged markers in the sampled windows, 0 router violations, LVS
       clean
     - clean
     - clean
     - signoff10
   * - Cells, synthesized and placed
     - TAPS 4 to 5, nearest the estimate
     - 18,151 and 22,736, of which 252 spares and ties
     - 18,151 and 23,699
     - 18,227 and 22,737
     - signoff10
   * - Channel cells outside their channel
     - 0
     - 0 of 1,080
     - 0 of 1,080
     - 506 of 1,074
     - signoff10
   * - Spare cells within reach of every logic cell
     - <= 40 um
     - 37.6 um (``make check-spares``)
     - no spares
     - no spares
     - signoff10
   * - Power, workload steady state (power run)
     - below release 2.0
     - 31.042 mW
     - 32.221 mW
     - 41.595 mW
     - power3, power1
   * - Coverage of lines and branches
     - >= 90%
     - 99.3% / 98.8%
     - 99.3% / 98.8%
     - 99.3% / 98.8%
     - signoff10
   * - Mutants caught on the locked bench, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - signoff10

The release 2.0 figures are those of run `signoff9`_ and the release 1.1
figures those of runs `release2`_ and `eco1_func`_. The insertion delays of
both come from run trace and the power figures of both from run `power1`_.
The worst setup path of release 2.1 runs from fill_tdata[208] through the port
buffer and two HB3 delay cells into the fill port, and the worst hold at FF
ends at the write data input wd_in[40] of bank A0.

Power
-----

The project's power run measured the release layout at the typical corner
against the bounds that run power_plan21 fixed before any 2.1 layout, with the
class split of run power2 (run `power3`_).

=========================  ======  ============  ============  ===============
Class                      Cells   2.0 workload  2.1 workload  Bound
=========================  ======  ============  ============  ===============
Macros                     8       14.374 mW     14.374 mW     15.207 mW
SRAM clock gates           8       0.073 mW      0.075 mW      0.081 mW
SRAM tap buffers           8       0.097 mW      0.081 mW      0.107 mW
Other clock gates          39      0.059 mW      0.057 mW      0.065 mW
Tree buffers               221     2.681 mW      1.880 mW      3.003 mW
Registers                  4,072   5.752 mW      5.731 mW      6.040 mW
Hold buffers, SRAM inputs  33      0.186 mW      0.006 mW      0.128 mW
Hold buffers, other        1,282   0.223 mW      0.127 mW      0.124 mW
Spares                     252     none          0.03 uW       0.4 uW
Logic                      16,821  8.775 mW      8.711 mW      9.214 mW
Total                              32.221 mW     31.042 mW     below 32.221 mW
=========================  ======  ============  ============  ===============

The cell counts are those of release 2.1, and the 2.0 figures those of run
power2. The workload's steady state draws 1.179 mW less than in release 2.0,
most of it in the tree (221 buffers against 320) and the hold buffers
(0.133 mW against 0.409 mW). The idle window draws 2.904 mW against
3.355 mW. Every macro took exactly its counted pulses, none ungated and none
while idle.

One class bound is missed. The bound record split the 1,410 allowed hold
buffers into 325 on SRAM inputs and 1,085 others and bounded each class alone,
although the argument for that split holds for their sum only. Release 2.1
has 33 and 1,282, so the other hold buffers draw 0.1265 mW against their
bound of 0.1240 mW, while both classes together draw 0.133 mW against
0.252 mW. The bounds stay as they were fixed, and the miss is listed under
Open.

In the sign-off's power run each bank's model power on the steady state is
1.835 to 1.902 mW, or 4.835 to 4.902 mW with its adder, and each queue macro's
1.591 and 1.599 mW, or 1.841 and 1.849 mW. The sign-off gives 49.3 mW for the
block with the adders, of which the macros are 32.86 mW. The SRAM figures rest
on the kit's abstract, typical-only macro models and are estimates.

Spare cells
-----------

The stitch stage places 21 islands of 12 cells each, all RVT, after the scan
chains are stitched and before legalization (run `spares1`_).

========  =================================================================
Cells     In every island
========  =================================================================
Spares    INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, ICGx1
          and SDFHx1
Ties      three TIELOx1, which hold every spare input low
========  =================================================================

The 252 cells (189 spares and 63 ties) are 1.11% of the placed cells and take
30.6 um2 of cell area. Islands stand beside the fill, kernel, output and
AXI4-Lite port registers, one in each channel strip, one halfway up the gap
between pairs 0 and 1, and 13 more in the south and fill bands where
placement left logic out of reach. The farthest logic cell stands 37.6 um from
an island (``make check-spares``, at most 40 um). The spare gates, clock gates
and ties are dont_touch. The spare flops are locked in place, take no clock
and stand outside the chains. The floorplan and scan check and the gated
share set the spare flops aside, and the SLVT check, the power run and the
flow's area report count the spares apart. The spares draw 0.03 uW (run
power3).

Metal-only changes
------------------

``make metal-change METAL_BASE=... METAL_PATCH=... METAL_OUT=...`` applies a
patch of pin reconnections to a copy of a routed layout and routes again only
the nets whose pins change. It stops on any cell, fill included, that is not
exactly as it was. ``make metal-change-config`` renders its sign-off
configuration from ``signoff/metal_template.toml.in``, whose frozen check
keeps the base layers, placement, ports, pins, pin order, outline and supply
layers of the start layout. The ECO guide (Functional ECO, section
Metal-only changes) describes the patch and the steps.

A throw-away trial gave the spare flop of island fill a load enable, clocked
through the island's spare clock gate, and never ships (run `metal1`_). It ran
on a copy of an earlier 2.1 layout and again on a copy of the release layout.
Each time it reconnected 10 pins of 4 cells and added, removed, resized or
moved no cell, fill included. The 10 nets that it changed or made, 3 of them
new, were routed again and no neighbour moved. ``signoff run ... --only frozen``
passed 10 of 10 items on both, and failed on a copy with one cell moved by one
site.

Hand-off views
--------------

The hand-off views of release 2.1 were built and read back (run `handoff5`_).
The LEF equals release 1.1's pin by pin, as release 2.0's does, and the GDS
holds the macros at release 2.0's places. Each timing model matches the block
on the hand-off SPEF within 1.23 ps at SS and 0.46 ps at FF in both modes, and
every net of the SPEF equals the sign-off's. Two ends of the shift mode at SS
move 5.01 ps against the read-back's 5 ps budget, so the read-back fails (see
Open at release 2.1). The integration notes describe the views and list the
spare islands.

Open at release 2.1
-------------------

- Setup at SS closes with 17.3 ps, 2.3 ps above this release's bound, on
  fill_tdata[208] through two HB3 delay cells. Review finding H2 is traced,
  and the cells are those that the fill inputs need for hold at FF, but they
  are not removed.
- Hold at FF closes with 2.3 ps, at the write data of bank A0.
- The power run's bound for the hold buffers off the SRAM inputs is missed by
  2.5 uW, while the total is met (run power3).
- The SRAM clock taps are sensitive to small changes of placement. In run
  tree2 two tries moved SRAMs out of the 50 +- 20 ps band. The clock gates of
  banks A1 and B1 stand 10.4 and 8.4 um from the edge of their macro, and
  those of the queue macros 16.1 and 12.0 um, against 1.1 to 2.3 um in
  release 2.0. Their enables meet setup with 168.8 ps or more.
- 243 nets cross the edge of the abutted pairs 1 and 2, against 240 in
  release 2.0 and 130 in release 1.1.
- The kernel-queue macros and their logic are not bound to a region.
- The limits run of the bench fails under the project's own simulator (run
  limits_sim, G3 and H6). The bench stays locked in this release.
- The sign-off's DRC reads 105 of the die's 522 windows a draw and does not
  name them. Ten draws with the seeds 11 to 20 and the sign-off's own draw
  passed on the release layout (run `drc21`_). The windows that none read are
  unchecked by it.
- The hand-off read-back fails on two ends of the shift mode at SS
  (u_output_packer.spare_read[0] and [1]), whose slack on the hand-off SPEF
  is 5.01 ps from the sign-off's against its fixed 5 ps budget, on paths with
  3.08 ns of slack. Every net of the SPEF equals the sign-off's (run
  `handoff5`_).
- The sign-off's RTL check rests 401 of its 14,458 compare points on random
  cycles instead of a proof. The project's own equivalence job proves the
  placed netlist in CI.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance, and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (review finding C1).
- The release rebuilds cannot compare the lock. Release 1.0 keeps the
  findings that release 1.1 fixed (V2, E6, E1).
- The SRAM figures rest on the kit's typical-only abstract models and are
  estimates.
- The own checks take every spare as unused. A metal-only change that puts
  spares to use must also tell them which spares it used.


Release 2.0
===========

Status
------

Release 2.0 is commit ``3dc5f25``. ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of it beside the lock, with an empty build folder, built the
layout from the committed sources (DEF sha256 4fca67a1) and gave **SIGNOFF
PASS** for ``signoff/frc_sampler.toml`` (29 checks, lock and record included).
Every own check passed, and the run took 20 min 42 s (run `release3`_). CI passed 9 of 9
steps on the same commit, and tb/pending was empty. The figures below come
from run `signoff9`_, the ``--record`` run on the same layout, whose figures
release3 reproduced. ``make release-2.0`` rebuilt the release from its commit
with the same DEF and gave SIGNOFF PASS, with the lock check not applicable
(run `rebuild20`_).

Changes
-------

Up to release 1.1 every macro clock ran in every cycle. The SRAM model charges
1.345 pJ for each clock edge whether the macro is enabled or not, and that was
23.9 of the 25.9 mW that the block drew in an idle stretch. In release 2.0 a
macro is clocked only in the cycles that access it. The testbench and cases of
release 1.1 are locked, so the function is checked by exactly the runs of
release 1.1. Review rows G1 to G4 and P1 to P3 of the design review give each
finding with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Change
     - Why
     - Where
   * - The size check and bench of release 1.1 folded into the main line
     - The main line holds the released function (run `fold`_)
     - ``rtl/frc_sequencer.sv``, ``tb/``, ``model/``, ``tests/cases/``
   * - frc_sram_256x256 and frc_sram_64x256 put frc_clock_gate in front of
       the macro's clock pin, enabled by the chip enable that drives ce_in,
       with a new test_enable input
     - A macro with ce_in low does nothing at an edge, so its clock need not
       run. The gate is open while the chains shift.
     - ``rtl/frc_sram_*.sv``
   * - frc_bank_pair connects scan_en to both wrappers' test_enable.
       frc_kernel_queue gains a scan_en input for its two wrappers, which
       frc_sampler connects.
     - An unconnected test enable leaves the gate following the scanned chip
       enable in shift, and unknown in the four-state run (P3)
     - ``rtl/frc_bank_pair.sv``, ``rtl/frc_kernel_queue.sv``,
       ``rtl/frc_sampler.sv``
   * - The tree builder takes each gate, not the SRAM pin, off the clock net,
       then joins it to the tap net that gives the SRAM its 50 ps advance
       through one buffer at the tap. The gate, sized to ICGx4, stands beside
       the clock pin.
     - Two cells stay between tap and pin, and the SRAM inputs keep their hold
       cover
     - ``flow/cts.tcl``, ``flow/sram_clocks.tcl``
   * - Each bank pair's write data, address, control and channel registers and
       its macro clock gates are bound to a region in their channel, found by
       query
     - Placement put 506 of 1,074 of them outside their channel in release 1.1
       (C4)
     - ``flow/floorplan.tcl``
   * - The core is fixed at release 1.1's 279.612 x 174.690 um
     - The block replaces release 1.1 in place. The new cell area would have
       moved four macros and 400 pins.
     - ``flow/settings/floorplan.tcl``
   * - The power and IR run uses the workload's steady state, edges 1542 to
       4614 (1,450.55 to 4,341.30 ns), the window of cycles_per_pixel. The
       locked limits add 3.0 mW to a bank and 0.25 mW to a queue macro.
     - The gated macros draw their steady-state power only there (P1)
     - ``signoff/frc_sampler.toml``
   * - The hand-off SPEF is extracted with the sign-off's rules, shift-mode
       timing models are added, and the LEF is compared with release 1.1's
     - G1, G4 and the drop-in rule
     - ``mk/handoff.mk``, ``flow/handoff*.tcl``, ``tests/handoff/``
   * - The project's own power run and scan shift simulation check the macro
       clocks
     - The locked bench cannot see the gating (P2)
     - ``scripts/power_run.py``, ``scripts/scan_shift.py``

No gate's enable is registered a cycle ahead, because every enable arrives in
time. The enable setup slack at SS is 184.6 ps or more (run signoff9).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 38 12

   * - Target
     - Required
     - Release 2.0
     - Run
   * - Setup at SS (0.63 V, 100 C), 5% OCV, func
     - >= 0
     - +2.1 ps (TNS 0), TT +110.0 ps, FF +156.1 ps
     - signoff9
   * - Hold at SS / TT / FF, func
     - >= 0
     - +21.6 / +14.6 / +5.1 ps
     - signoff9
   * - Setup at SS / TT / FF, shift (5 ns), scan_en timed
     - >= 0
     - +1,697 / +1,775 / +1,818 ps
     - signoff9
   * - Hold at SS / TT / FF, shift
     - >= 0
     - +21.6 / +14.6 / +5.1 ps
     - signoff9
   * - Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps)
     - met
     - met in sign-off timing, port skew 20.0 ps at SS (at most 47.1)
     - signoff9
   * - Sustained throughput
     - 2 cycles per pixel
     - 2.0 (cycles_per_pixel, bench workload run)
     - signoff9
   * - Kernel beat to its output beat
     - <= 26 cycles
     - 23 (latency_cycles, bench latency run)
     - signoff9
   * - Static IR drop per rail
     - <= 3%
     - VDD 0.94%, VSS 0.91%
     - signoff9
   * - SLVT share of cells
     - <= 28%
     - 17.2% (own check)
     - signoff9
   * - Outline
     - 47% at the start, aspect about 1.6, die <= 51,000 um2
     - 47.0% at the floorplan, 48.3% routed, aspect 1.601, die 283.932 x
       179.010 um = 50,827 um2 (release 1.1's), by the floorplan check
     - signoff9
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, supply pins on M9
     - signoff9
   * - DRC, LVS, routing
     - clean
     - 0 judged markers in the sampled windows, 0 router violations, LVS
       clean
     - signoff9
   * - Cells
     - TAPS 4 to 5, nearest the estimate
     - 18,151 synthesized at TAPS = 5, 23,699 placed
     - signoff9
   * - SRAM clock advance on the register mean
     - 50 +- 20 ps
     - 44.7 to 68.0 ps (clock tree check)
     - signoff9
   * - Hold buffers
     - <= 4,000
     - 2,414, 544 of them on SRAM inputs (1.1: 1,410 and 325), by ``make
       sram-hold``
     - signoff9
   * - Coverage of lines and branches
     - >= 90%
     - 99.3% / 98.8%
     - signoff9
   * - Mutants caught on the locked bench, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - signoff9

Power
-----

Both final layouts were measured by one method, the project's gate-level power
run (``make power-run``) at the typical corner. The bounds were derived from
the access counts before the 2.0 layout was measured (runs `power_plan`_ and
`power1`_).

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 34

   * - Window
     - 1.1 total
     - 2.0 total
     - 1.1 macros
     - 2.0 macros
     - Bound
   * - Workload steady state, 3,072 cycles
     - 41.60 mW
     - 32.22 mW
     - 24.49 mW
     - 14.37 mW
     - macros 14.01 to 15.21 mW, saving >= 8.0 mW: 9.38 mW
   * - Idle, 256 cycles
     - 25.95 mW
     - 3.36 mW
     - 23.90 mW
     - 1.03 mW
     - macros 1.03 to 2.23 mW, saving >= 20.0 mW: 22.59 mW

The run also judges what the locked bench cannot see. Every macro was clocked
exactly in its access cycles (1,833, 1,806 and 1,797 pulses on the banks of
pairs 0 to 2 and 1,536 on each queue macro), never with ce_in and scan_en low,
and never while idle. The scan shift simulation saw one clean pulse on every
macro at each of the 394 shift edges. Each check failed on its self-test
netlist (a gate's enable tied to 1, a test enable tied to 0).

In the sign-off's IR run (run signoff9) each bank's model power on the steady
state is 1.835 to 1.901 mW, or 4.835 to 4.901 mW with its adder, and each queue
macro's is 1.591 and 1.599 mW, or 1.841 and 1.849 mW with its adder. Every
macro is therefore counted at no less than the specification's 4.5 or 1.5 mW.
The SRAM figures rest on the kit's abstract, typical-only macro models and are
estimates.

Hand-off views
--------------

The hand-off views of release 2.0 are built by ``make handoff`` and read back
by ``make handoff-check``, which passed on this layout (run `handoff4`_). The
LEF equals release 1.1's in outline and in every signal and supply pin. The
SPEF equals the sign-off's extraction net by net, and every end lies within
5 ps of the sign-off's slack. The func and shift timing models lie within
1.24 ps (SS) and 0.53 ps (FF) of the block. The integration notes describe the
views.

Open at release 2.0
-------------------

- The SRAM inputs carry 544 hold buffers against 325 in release 1.1, most in
  front of the queue macros, whose advance is 44.7 and 47.6 ps. The tree
  spends its 30 ps skew bound, and the layout holds 2,414 hold buffers against
  1,410.
- Setup at SS closes with 2.1 ps (run signoff9). The worst paths are the fill
  port's inputs, which carry two hold cells each.
- 240 nets cross the edge of the abutted pairs 1 and 2 within the macros'
  height, against 130 in release 1.1, because each write-data bit now loads
  channel registers on both sides.
- The kernel-queue macros and their logic are not bound to a region.
- The limits run of the bench fails under the project's own simulator with
  "offset -32 never sent" and passes under the sign-off's (run
  `limits_sim`_, G3). The bench records an offset at
  ``offset_seen[6'(offset)]``, an index that keeps the sign, so the project's
  simulator drops the record of every negative offset. The stimulus is the
  same in both. The bench is locked in this release. The next release that
  may change it should record the offsets by their six bits and send the
  extremes as directed beats.
- The sign-off's DRC reads a sample of 105 of the die's 522 windows a draw.
  Three draws (seeds 1 to 3) were clean on the 2.0 layout, which covers at
  most 315 windows, and the rest of the die is unchecked by it (run release3).
- The sign-off's RTL check rests 400 of its 14,458 compare points, among them
  the address unit's gated request registers, on 20,000 random cycles instead
  of a proof (run signoff9). The project's own equivalence job proves the
  placed netlist in CI.
- The power run's band and its match of the report with the counted edges
  have no self-test of their own. They were seen to fail on the 1.1 layout and
  on a first draft of the run. The clock gates' own power is not shown apart
  from the rest of the clock tree.
- The timing models lump the long port wires of core_clk and kern_tvalid into
  their pin capacitance (see the integration notes), and there is no TT model.
- No run measures the address unit's clock-gate activity with a resident
  frame-start tile (review finding C1, which the bench covers functionally).
- The rebuilds of releases 1.0 and 1.1 from their commits cannot compare the
  lock. Release 1.0 keeps the findings that release 1.1 fixed (V2, E6, E1).

Release 1.1
===========

Status
------

Release 1.1 is commit ``f3a5529``. ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of it beside the lock gave **SIGNOFF PASS** for both
configurations, 1.0 and its ECO, and the figures below (run `release2`_). The ECO's own
sign-off with ``--record`` in the working build, on the same layout (DEF
sha256 d6711c39), gave the same figures, which ``runs/signoff.csv`` held at
that commit (run `eco1_func`_).

``make release-1.1`` gave SIGNOFF PASS for both of its configurations, with
the same DEFs as at its release (run `rebuild11`_). Its lock check had nothing
to compare, and the lock has changed since.

The picture below shows the routed layout of release 1.1, drawn by ``make
picture-eco1`` at that commit.

.. image:: layout_eco1.png
   :alt: Routed layout of release 1.1

Changes
-------

Release 1.1 is the ECO of one RTL change, made on a copy of the routed 1.0
database, together with the findings of the release review (rows E1 to E6 of
the design review).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Why
     - Where
   * - A frame start refuses every frame size of fewer than three tiles, as it
       refuses a size out of range (ERR_CONFIG set, the frame runs at the
       previous size)
     - With frames of one tile a core reset, and with two tiles a second one,
       could leave the fill three frames ahead of the kernels, which the 2-bit
       frame numbers read as one behind. Kernels were then paired with the
       pixels of a frame four later (findings V2 and E6, run `v2_fail`_).
     - ``eco/eco1_size_check.patch``, with the bench, the model and the cases
       in ``eco/eco1_bench.patch`` (folded into ``rtl/``, ``tb/``, ``model/``
       and ``tests/cases/`` since)
   * - scan_en is timed in the shift mode as a tester input, 0 to 1.5 ns on
       both clocks, in place of case analysis, and a delay cell and a buffer
       stand behind its port buffer
     - No mode timed scan_en, and timed it missed hold by 1.1 ps at FF (E1)
     - ``constraints/eco1/``, ``flow/eco1/scan_en.tcl`` at that commit (the
       shift constraints are the main line's since)
   * - The latency of 22 cycles is traced, both stream heads are made wrong at
       once in WAIT_FRAME, the hand-off SPEF is compared with the sign-off's
       timing, and every figure names its run
     - Findings E2 to E5
     - specification, ``tb/`` (also in the 1.0 bench), ``make
       handoff-check``, the README

At commit ``f3a5529``, ``make eco1`` applied the patches to a copy of the
sources in ``build/eco1/src`` and synthesized it with the 1.0 script. It read
the changed cone from the two synthesized netlists and edited a copy of the
routed 1.0 database. It added and removed only the cone's cells, placed them
by the cells they connect to with every other cell locked, routed
incrementally and filled again, and wrote DEF, GDS and netlist to
``build/eco1``. The same machinery, made generic, is ``make eco-change`` on the
main line (Functional ECO, in ``flow/eco_change/``). Its sign-off configuration
included the locked limits of that time and froze ports, pins, pin order,
outline, clock tree and placement of the 1.0 layout. The bounds of the change
were derived from the cone before the run (run eco1_func).

============================  ==============  ======================================
ECO figure                    Bound           Measured
============================  ==============  ======================================
Cells added                   at most 54      36 (34 of the cone, 2 behind scan_en)
Cells removed                 at most 28      28
Cells moved                   0               0
Cells resized                 (not bound)     0
Nets rerouted                 at most 194     123
============================  ==============  ======================================

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - Target
     - Required
     - Release 1.1
     - Run
   * - Setup at SS, func
     - >= 0
     - +18.4 ps (TNS 0)
     - release2
   * - Hold at SS / TT / FF, func
     - >= 0
     - +29.2 / +17.2 / +5.8 ps
     - release2
   * - Setup and hold, shift (5 ns), scan_en timed
     - >= 0
     - +1,630 ps / +5.8 ps
     - release2
   * - scan_en, worst setup and hold
     - >= 0
     - +1,630 ps at SS / +38.4 ps at FF
     - release2
   * - Sustained throughput
     - 2 cycles per pixel
     - 2.0 (bench workload run)
     - release2
   * - Kernel beat to its output beat
     - <= 26 cycles
     - 23 (bench latency run)
     - release2
   * - Static IR drop
     - <= 3%
     - 0.82%
     - release2
   * - SLVT share of cells
     - <= 28%
     - 13.2% (own check)
     - release2
   * - Die area
     - <= 51,000 um2
     - 50,827 um2 (outline of 1.0, frozen)
     - release2
   * - DRC, LVS, routing
     - clean
     - 0 markers, 0 router violations
     - release2
   * - Cells
     - TAPS 4 to 5
     - 18,227 synthesized at TAPS = 5
     - release2
   * - Power in the workload
     - (estimate)
     - 49.2 mW
     - release2
   * - Coverage of lines and branches
     - >= 90%
     - 99.3% / 98.8%
     - release2
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - release2

Hand-off views
--------------

The views of release 1.1 were written by ``make handoff-eco1`` at that commit
into ``build/handoff_eco1/`` (the same files and sizes as those of release 1.0)
and read back by ``make handoff-check-eco1``. The read-back passed (run
`handoff3`_). It found ports, supply pins, outline and SRAM abstracts in the
LEF and the GDS, a netlist that links with its 16 chains, and the models within
1.39 ps (SS) and 0.58 ps (FF) of the block. The block timed on the hand-off
SPEF lay within the derived tolerances of the sign-off's slack at every one of
its ends, in both modes at SS and FF.

Release 1.0
===========

Status
------

Release 1.0 is commit ``a419d46``. Its RTL was frozen at commit ``21b29d2``
and changed after that for two reasons: clock gating of every datapath stage
(the specification's requirement of clock gating throughout) in ``0f76b61``
and ``f085e1d``, and a constant-index window select in the bank pair
(``6813a21``), found by the equivalence job. It was frozen again at
``f085e1d``.

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of it, with an empty
build folder, gave **SIGNOFF PASS** with the release bars (29 checks passed,
lock and record included), and every own check passed (run `release1`_). Its
figures equal signoff7's: setup +19.0 ps at SS, hold +5.8 ps at FF, die
283.932 by 179.010 um (50,827 um2), IR drop 0.82% and 0.65%, 49.2 mW on the
workload. ``make release-1.0`` has not been run. Release 1.0 runs its sign-off
with 8 jobs whatever ``SIGNOFF_JOBS`` says.

Targets
-------

The figures of this table come from run `signoff7`_, the whole sign-off that
``make signoff SIGNOFF_FLAGS=--record`` ran in a clean worktree with an empty
build folder, on the RTL and flow of commit ``189ab86``. Run `signoff8`_ gave
the same figures on the same layout rebuilt at commit ``ce743d3``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - Target
     - Required
     - Measured
     - Run
   * - Setup at SS (0.63 V, 100 C), 5% OCV, func
     - >= 0
     - +19.0 ps (TNS 0)
     - signoff7
   * - Hold at SS / TT / FF, func
     - >= 0
     - +29.2 / +17.2 / +5.8 ps
     - signoff7
   * - Setup and hold, shift (5 ns)
     - >= 0
     - +2,884 ps / +5.8 ps
     - signoff7
   * - Port budgets (fill 612, kernel 376, output 424, AXI4-Lite 941 ps)
     - met
     - met in sign-off timing, port skew 13.5 ps
     - signoff7
   * - Sustained throughput
     - 2 cycles per pixel
     - 2.0 (bench workload run)
     - signoff7
   * - Kernel beat to its output beat
     - <= 26 cycles
     - 23 (bench latency run)
     - signoff7
   * - Static IR drop per rail
     - <= 3%
     - VDD 0.82%, VSS 0.65%
     - signoff7
   * - SLVT share of cells
     - <= 28%
     - 13.2% (own check)
     - signoff7
   * - Outline aspect, long side north
     - about 1.6:1
     - 1.601 (core 279.6 x 174.7 um, floorplan check)
     - signoff7
   * - Starting utilization
     - 47%
     - 47.0% at floorplan, 48.1% routed (floorplan check)
     - signoff7
   * - Die area
     - <= 51,000 um2
     - 50,827 um2
     - signoff7
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, supply pins on M9
     - signoff7
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, 0 router violations
     - signoff7
   * - Cells (planned 36,000)
     - TAPS 4 to 5, nearest the estimate
     - 18,471 at TAPS = 5 (synthesis)
     - signoff7
   * - Clock gating
     - throughout
     - 94.4% of flops behind a gate (56.8% before), by ``make gated-share``
     - signoff7
   * - Power in the workload
     - (estimate)
     - 49.2 mW, 33.4 mW of it in the macros
     - signoff7
   * - Power in an idle stretch
     - (estimate)
     - 25.9 mW (28.7 mW before the gating), 23.9 mW of it in the macros, by
       the idle power run of that commit
     - signoff7
   * - Coverage of lines and branches
     - >= 90%
     - 99.3% / 98.8%
     - signoff7
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - signoff7

Hand-off views
--------------

The views for chip integration were built from the 1.0 layout by ``make
handoff`` into ``build/handoff/`` and read back by ``make handoff-check``
(run `handoff1`_).

===========================================  ===================================================  ==============
View                                         File                                                 Size
===========================================  ===================================================  ==============
GDS, with the SRAMs as the kit's abstracts   ``frc_sampler.gds``                                  43.5 MB
LEF abstract                                 ``frc_sampler.lef``                                  104 kB
Scan-stitched netlist without fill and taps  ``frc_sampler.v``                                    2.9 MB
Liberty timing models, func mode             ``frc_sampler_SS.lib``, ``frc_sampler_FF.lib``       1.6 MB each
Parasitics                                   ``frc_sampler_SS.spef``, ``frc_sampler_FF.spef``     32.6 MB each
Constraints of each mode                     ``frc_sampler.func.sdc``, ``frc_sampler.shift.sdc``  4.5 kB, 3.5 kB
===========================================  ===================================================  ==============

The read-back found every port once on its edge and layer in the LEF and the
GDS, the supply pins on M9 and the outline equal to the die, and a netlist
that links with no unknown cell. Every port's setup, hold and clock-to-output
in the models lay within 1.39 ps (SS) and 0.58 ps (FF) of the block's own
timing, against a derived tolerance of 2 ps.

.. _release1: ../runs/2026-12-21_release1.rst
.. _release2: ../runs/2026-12-21_release2.rst
.. _release3: ../runs/2026-12-22_release3.rst
.. _release4: ../runs/2026-12-22_release4.rst
.. _release5: ../runs/2026-12-22_release5.rst
.. _signoff10: ../runs/2026-12-22_signoff10.rst
.. _trace: ../runs/2026-12-22_trace.rst
.. _tree1: ../runs/2026-12-22_tree1.rst
.. _tree2: ../runs/2026-12-22_tree2.rst
.. _spares1: ../runs/2026-12-22_spares1.rst
.. _power_plan21: ../runs/2026-12-22_power_plan21.rst
.. _power2: ../runs/2026-12-22_power2.rst
.. _power3: ../runs/2026-12-22_power3.rst
.. _metal1: ../runs/2026-12-22_metal1.rst
.. _drc21: ../runs/2026-12-22_drc21.rst
.. _handoff5: ../runs/2026-12-22_handoff5.rst
.. _rebuild11: ../runs/2026-12-22_rebuild11.rst
.. _rebuild20: ../runs/2026-12-22_rebuild20.rst
.. _signoff7: ../runs/2026-12-21_signoff7.rst
.. _signoff8: ../runs/2026-12-21_signoff8.rst
.. _signoff9: ../runs/2026-12-22_signoff9.rst
.. _eco1_func: ../runs/2026-12-21_eco1_func.rst
.. _v2_fail: ../runs/2026-12-21_v2_fail.rst
.. _handoff1: ../runs/2026-12-21_handoff1.rst
.. _handoff3: ../runs/2026-12-21_handoff3.rst
.. _handoff4: ../runs/2026-12-22_handoff4.rst
.. _fold: ../runs/2026-12-22_fold.rst
.. _power_plan: ../runs/2026-12-22_power_plan.rst
.. _power1: ../runs/2026-12-22_power1.rst
.. _limits_sim: ../runs/2026-12-22_limits_sim.rst
.. _signoff11: ../runs/2026-12-22_signoff11.rst
.. _eco2_patch: ../runs/2026-12-22_eco2_patch.rst
.. _base22: ../runs/2026-12-22_base22.rst
.. _checks22: ../runs/2026-12-22_checks22.rst
.. _bench22: ../runs/2026-12-22_bench22.rst
.. _handoff6: ../runs/2026-12-22_handoff6.rst
.. _sram_gates: ../runs/2026-12-22_sram_gates.rst
.. _rebuild21: ../runs/2026-12-22_rebuild21.rst

.. _signoff12: ../runs/2026-12-22_signoff12.rst
.. _closure3: ../runs/2026-12-22_closure3.rst
.. _fill_branch: ../runs/2026-12-22_fill_branch.rst
.. _sram_lock: ../runs/2026-12-22_sram_lock.rst
.. _trial30: ../runs/2026-12-22_trial30.rst
.. _rebuild22: ../runs/2026-12-22_rebuild22.rst
.. _handoff7: ../runs/2026-12-22_handoff7.rst
.. _release6: ../runs/2026-12-22_release6.rst
.. _signoff13: ../runs/2026-12-23_signoff13.rst
.. _rebuild22b: ../runs/2026-12-22_rebuild22b.rst
.. _window31: ../runs/2026-12-22_window31.rst
.. _cells31: ../runs/2026-12-22_cells31.rst
.. _compact_fp: ../runs/2026-12-23_compact_fp.rst
.. _standard40: ../runs/2026-12-23_standard40.rst
.. _signoff14: ../runs/2026-12-23_signoff14.rst
.. _release8: ../runs/2026-12-23_release8.rst
.. _release9: ../runs/2026-12-23_release9.rst
.. _rebuild40: ../runs/2026-12-23_rebuild40.rst
.. _model_hold: ../runs/2026-12-23_model_hold.rst
.. _compact_attempts: ../runs/2026-12-23_compact_attempts.rst
.. _holds31: ../runs/2026-12-23_holds31.rst
.. _rtl_points: ../runs/2026-12-23_rtl_points.rst
.. _handoff8: ../runs/2026-12-23_handoff8.rst
.. _trial31: ../runs/2026-12-23_trial31.rst
.. _release7: ../runs/2026-12-23_release7.rst
.. _reset_distance: ../runs/2026-12-23_reset_distance.rst
.. _signoff15: ../runs/2026-12-23_signoff15.rst
.. _signoff16: ../runs/2026-12-23_signoff16.rst
.. _release10: ../runs/2026-12-24_release10.rst
.. _kernel_hold: ../runs/2026-12-24_kernel_hold.rst
.. _close1: ../runs/2026-12-24_close1.rst
.. _tree51: ../runs/2026-12-24_tree51.rst
.. _signoff17: ../runs/2026-12-24_signoff17.rst
.. _signoff18: ../runs/2026-12-24_signoff18.rst
.. _release11: ../runs/2026-12-24_release11.rst
