Power bounds of release 2.1
===========================

Release 2.1 is a new layout of the release 2.0 RTL. Its clock tree is built for a lower insertion,
its hold repair may add at most 1,410 buffers, of which at most 325 in front of the SRAM inputs
(2,414 and 544 in 2.0), it keeps the eight SRAM clock gates, and it places about 240 RVT spare cells
whose inputs are tied and whose outputs are open. Its workload steady state, measured by the
project's power run, must draw less than release 2.0's 32.221 mW. This record splits the 2.0
figure into classes of counted cells and derives from them the bounds of every class in 2.1. The
bounds were fixed before any 2.1 layout was measured.

Release 2.0 by cell class
-------------------------

The 2.0 power run kept the report's groups and the macros' rows only, and deleted its dumps. The
run was therefore repeated on the 2.0 layout with its dumps kept::

    scripts/power_run.py --netlist layout_20/final.v --odb layout_20/final.odb --keep-dumps ...
    workload window: 1450316 to 4341068 ps, 3072 core cycles
      total             32.221  100.0%  whole block
    POWER RUN PASS (gating judged)

The totals equal the recorded ones (32.221 mW in the workload, 3.355 mW idle). Every cell was then
reported one by one (``report_power -instances``) on the same dumps and extracted parasitics, and
placed in exactly one class by the rules below, in this order. The class sums equal the report's
groups (clock 2.910, sequential 5.752, combinational 9.184 and macros 14.374 mW).

=========================  ==================================================================  =============
Class                      Rule                                                                Report group
=========================  ==================================================================  =============
Macros                     the eight fakeram7 instances                                        Macro
Spares                     name begins with ``spare_`` (none in 2.0)                           any
SRAM clock gates           the clock gate that drives a macro's clk pin                        Clock
SRAM tap buffers           the buffer that alone drives an SRAM gate's CLK (``sram_clock*``)   Clock
Other clock gates          any other clock gate cell                                           Clock
Tree buffers               any other cell whose output carries a clock                         Clock
Registers                  sequential cells                                                    Sequential
Hold buffers, SRAM inputs  ``hold*`` buffers in a chain that ends at a macro input but clk     Combinational
Hold buffers, other        the other ``hold*`` buffers                                         Combinational
Logic                      every other standard cell                                           Combinational
=========================  ==================================================================  =============

The 101,533 decap, fill and tap cells report no power and are left out.

=========================  ======  ============  ============  ==========
Class (2.0)                Cells   Workload      Mean a cell   Idle
=========================  ======  ============  ============  ==========
Macros                     8       14.374 mW     1,796.8 uW    1.031 mW
SRAM clock gates           8       0.073 mW      9.15 uW       0.003 mW
SRAM tap buffers           8       0.097 mW      12.12 uW      0.097 mW
Other clock gates          39      0.059 mW      1.51 uW       0.021 mW
Tree buffers               320     2.681 mW      8.38 uW       1.288 mW
Registers                  4,072   5.752 mW      1.413 uW      0.862 mW
Hold buffers, SRAM inputs  473     0.186 mW      0.393 uW      0.001 mW
Hold buffers, other        1,941   0.223 mW      0.115 uW      0.002 mW
Logic                      16,838  8.775 mW      0.521 uW      0.050 mW
Spares                     0       0             n/a           0
Total                      23,707  32.221 mW                   3.355 mW
=========================  ======  ============  ============  ==========

The eight SRAM clock gates draw 0.073 mW, of which 0.060 mW is the switching of their outputs into
the macro clock pins. Their tap buffers see every core_clk edge, gated or not, so they draw the
same 0.097 mW in both windows.

The flow's hold report counts 544 buffers on the SRAM inputs because it counts a buffer once for
every input whose chain holds it. The same layout has 473 distinct ones. The 2.1 target of 325 is
in the flow's count, so 2.1 has at most 325 distinct SRAM input hold buffers.

The release 1.1 layout, split the same way from a repeated run (41.595 mW, as recorded), gives the
change between two layouts of nearly the same design. The bands below take it as their scale.

=========================  ===========  ===========  =======
Class                      1.1          2.0          Change
=========================  ===========  ===========  =======
Tree buffers               2.400 mW     2.681 mW     +11.7%
Other clock gates          0.058 mW     0.059 mW     +0.9%
Registers (4,072)          5.779 mW     5.752 mW     -0.5%
Logic                      8.458 mW     8.775 mW     +3.8%
Hold buffers               1,410        2,414
Hold buffers, SRAM inputs  325          473
Hold buffer power          0.186 mW     0.409 mW
=========================  ===========  ===========  =======

Bounds for release 2.1
----------------------

=========================  ==========  ==========  =====================================================
Class (2.1)                2.0         Bound       Derivation
=========================  ==========  ==========  =====================================================
Macros                     14.374 mW   15.207 mW   bands of Power plan for the macro clock gates,
                                                   expected pulses and leakage plus 150 uW a macro
SRAM clock gates           0.073 mW    0.081 mW    the same eight ICGx4 and enables, 2.0 plus 10%
SRAM tap buffers           0.097 mW    0.107 mW    eight taps, 2.0 plus 10%
Other clock gates          0.059 mW    0.065 mW    the same 39 ICGx1, 2.0 plus 10%
Tree buffers               2.681 mW    3.003 mW    2.0 plus 12%, the change seen from 1.1 to 2.0
Registers                  5.752 mW    6.040 mW    the same 4,072 registers, 2.0 plus 5%
Hold buffers, SRAM inputs  0.186 mW    0.128 mW    325 at 2.0's mean of 0.393 uW
Hold buffers, other        0.223 mW    0.124 mW    1,085 (1,410 less 325) at 2.0's mean of 0.115 uW
Spares                     0           0.0004 mW   300 cells at 1.476 nW, leakage only
Logic                      8.775 mW    9.214 mW    2.0 plus 5%
Total                      32.221 mW   33.969 mW   sum of the classes
=========================  ==========  ==========  =====================================================

An SRAM input hold buffer draws more than another, so putting all 325 allowed ones on the SRAM
inputs gives the highest figure for any split of 1,410. The 1.1 layout, with exactly these counts,
drew 0.186 mW in its hold buffers against the 0.252 mW bound.

The spares' inputs are tied, so they do not switch and draw leakage only. The power run reports
at the typical corner (25 C), whose RVT Liberty gives leakage by input state. The layout tool
takes the state that the tie cells set, and the largest state value bounds it. The largest of any
RVT master of the mix's kinds is 1.476 nW (BUFx24), so 300 spare and tie cells draw at most
0.44 uW. For a mix of 240 cells of the masters below, it is under 0.1 uW. A spare clock gate's CLK
pin must be tied too, or it draws internal power on every edge.

=============  ===========  ======================================
Master (RVT)   Largest      Liberty (typical)
=============  ===========  ======================================
INVx1          53.3 pW      asap7sc7p5t_INVBUF_RVT_TT_nldm_220122
INVx2          106.7 pW     asap7sc7p5t_INVBUF_RVT_TT_nldm_220122
BUFx2          139.3 pW     asap7sc7p5t_INVBUF_RVT_TT_nldm_220122
BUFx4          246.0 pW     asap7sc7p5t_INVBUF_RVT_TT_nldm_220122
NAND2x1        109.4 pW     asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120
NOR2x1         107.4 pW     asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120
XOR2x1         263.4 pW     asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120
TIELOx1        1.7 pW       asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120
TIEHIx1        0.9 pW       asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120
AOI21x1        184.7 pW     asap7sc7p5t_AO_RVT_TT_nldm_211120
OAI21x1        197.2 pW     asap7sc7p5t_OA_RVT_TT_nldm_211120
ICGx1          393.9 pW     asap7sc7p5t_SEQ_RVT_TT_nldm_220123
SDFHx1         326.9 pW     asap7sc7p5t_SEQ_RVT_TT_nldm_220123
=============  ===========  ======================================

The class bounds sum to 33.969 mW, which is above 32.221 mW, so they cannot show on their own that
2.1 draws less than 2.0. The rule therefore stands apart from them, and 2.1 fails if its workload
total is 32.2206 mW (2.0's total unrounded) or more, even with every class inside its bound. With 2.0's other classes and
the hold buffers at their bounds, 2.1 would draw 32.064 mW, 0.157 mW below the limit. That margin
is all that the cut in hold buffers brings (0.223 mW if they draw what 1.1's did), and every
other class together must grow by less. The macro band alone is 0.833 mW above 2.0's macros, and the tree band
0.322 mW above 2.0's tree, so only a cheaper tree can widen the margin.

The idle window has no bound of its own here beyond the macro bands of Power plan for the macro
clock gates and its saving against 1.1.

The bands of 5%, 10% and 12% rest on one pair of layouts, 1.1 and 2.0, and are judgement. The
split was first computed outside the power run, from its per-instance report, and the power run
now gives the same split of 2.0 itself (record Power run of release 2.0 by cell class), with these
bounds in ``tests/power/bounds_2.1.json``. No 2.1 layout was measured.
