=======================================
Futtsu-FRC sampler integration notes
=======================================

The sampler is handed over as one hard block, frc_sampler, on ASAP7, with
eight SRAM macros inside. Its signals route on M2 to M7, and its power grid
uses M1 and M2 rails, M5 straps and a mesh on M8 and M9, so plan no
chip-level wires across it. The picture processor carries two instances, one
for luma and one for the chroma planes, and each needs its own 256-byte window
in the register map. The ports and registers are defined in the interface
document, and the design in the specification.


Views
=====

The Makefile builds every view from a clean checkout of the repository.

=======  =====================  ================================================
View     File in build/handoff  Contents
=======  =====================  ================================================
GDS      frc_sampler.gds        Routed layout of the block
LEF      frc_sampler.lef        Abstract of 299.862 by 189.0 um with the signal
                                pins on M4 and M5 and the supply pins on M9.
                                Every layer from M1 to M9 is obstructed over
                                the whole block.
Netlist  frc_sampler.v          Verilog of the routed block, with its 16 scan
                                chains
Liberty  frc_sampler_SS.lib     Timing view of the func mode at the slow corner
                                (SS, 0.63 V, 100 C)
\        frc_sampler_FF.lib     Timing view of the func mode at the fast corner
                                (FF, 0.77 V, 0 C). Neither view counts a
                                driving cell on the inputs, so the chip's own
                                drivers are timed at the top level.
SPEF     frc_sampler_SS.spef    Parasitics of the routed block, one file for
                                each corner. The kit's extraction rules have a
                                single model, which serves both corners.
\        frc_sampler_FF.spef
SDC      frc_sampler.func.sdc   Constraints of each mode, as read at sign-off
\        frc_sampler.shift.sdc
=======  =====================  ================================================

The SRAMs are the kit's abstract macros (fakeram7_256x256 and fakeram7_64x256),
whose Liberty is typical-only and for which the kit ships no layout. The
macros are therefore empty cells in the GDS, and figures for SRAM timing and
macro power are estimates.


Clocks
======

core_clk runs at 1.0625 GHz (941 ps). cfg_clk runs at half that rate (1882 ps)
and must be divided from core_clk outside the block and phase-aligned, so that
its rising edges coincide with every second rising edge of core_clk. The block
defines both clocks on their ports with coincident edges and times every
crossing between them as a single-cycle path, and its clock tree matches the
insertion delay of cfg_clk to that of core_clk. Any skew between the two clock
pins at the chip level therefore counts against those crossings, and you must
include it when you time the chip.

Balance the chip's clock tree against the block's own insertion delays below.

===========================================  ==========
Figure at SS, from sign-off                  Value
===========================================  ==========
core_clk insertion, pin to registers         343 ps
cfg_clk insertion, pin to registers          336 ps
Clock skew within the block                  34.3 ps
Skew between the port registers              23.8 ps
===========================================  ==========


Resets
======

core_rst_n and cfg_rst_n are asynchronous, active-low inputs. Each is
synchronized inside the block on its own clock, and both its assertion and its
release take effect three edges of that clock later. A reset therefore acts
only while its clock runs, and it must be held low across at least two rising
edges of that clock. The block bounds its own path from each reset pin to its
synchronizer to one core_clk period.

The two resets need no order. At power-up, start both clocks, assert both
resets, and release them in any order. Each reset may also be asserted alone
at any time:

* A core reset drops all data inside the block. A beat that was on the pixel
  output without being taken is withdrawn, so the frame writer must accept a
  beat that disappears when the reset arrives. The registers keep their values.
* A configuration reset returns the registers to their reset values. The core
  keeps the frame size it is using.

The first frame start after a core reset takes the size in FRAME_SIZE. Write
FRAME_SIZE before the sources start the first frame unless that frame is 3840
by 2160, which is the reset value. After a configuration reset alone, write
FRAME_SIZE again before the next core reset, or that reset will bring back
3840 by 2160.


Scan
====

Scan is mux-D with 16 chains from scan_in[i] to scan_out[i]. Chains 0 to 14 are
on core_clk and chain 15 on cfg_clk. scan_en is also the test enable of every
clock gate, and scan_mode passes the reset pins straight to the flops,
bypassing the synchronizers.

=====  =========  =======  ========================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ========================================
func   0          0        Functional rates
shift  1          1        Both at 5 ns
=====  =========  =======  ========================================

Tie scan_en and scan_mode to 0 outside test, which also holds every scan_out
at 0. scan_in and scan_out are timed in shift mode only.


Pins
====

The fill port stands on the north edge, facing the route from the frame cache
across the die. The kernel port stands on the west edge beside the NPU buffer,
and the pixel output on the east edge toward the frame writer. The AXI4-Lite
port, the clocks, the resets and the scan ports stand on the south edge. The
specification, section Floorplan, gives the pin count of each edge.


Power
=====

The block's supply pins (VDD and VSS) are its M9 straps, and the chip's grid
must connect to them. The static IR drop inside the block, from its M9 pins
with the workload's activity, is held to 3% of the supply on each rail. The
drop of the chip's grid up to those pins adds to it, so the chip's own budget
must leave that 3% to the block. The specification, section Budgets and
margins, gives the block's power and IR drop in the workload.


Data rates
==========

The block delivers one pixel every two core_clk cycles as long as the frame
cache keeps up the fill rate given in the interface document, section Tile
fill, and the frame writer takes a beat every eight cycles. The kernel port
takes one beat every two cycles. The latency bound of 26 cycles from a kernel
beat to its output beat holds when the NPU sends kernel beats at that rate. If
the four beats of one output beat arrive further apart, the first of them waits
correspondingly longer.


Timing budgets
==============

The block is constrained with the external delays and electrical conditions
below. The delays are counted from the mean clock arrival at the block's port
registers, with 0 ps as the minimum.

===============  ====  ==========  ==============  ===============
Ports            Edge  Clock       Input delay     Output delay
===============  ====  ==========  ==============  ===============
fill_*           N     core_clk    612 ps          612 ps
kern_*           W     core_clk    376 ps          376 ps
out_*            E     core_clk    424 ps          424 ps
axil_*           S     cfg_clk     941 ps          941 ps
===============  ====  ==========  ==============  ===============

Every input, the clocks included, is assumed to be driven by a
BUFx4_ASAP7_75t_R cell, and every output to drive 4 fF. Inside the block
every signal port that can switch has a BUFx4 at its pin, so each input loads
the chip's driver with one buffer input and each output is driven by one
buffer. The fill budget covers the whole route from the frame cache, which
has no retiming stage at the top level. The block meets all four budgets in
sign-off. Check the chip's drivers, loads and delays against these
assumptions.
