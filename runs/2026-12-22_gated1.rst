First layout with gated macro clocks
====================================

The first layout of the main line with the SRAM clock gates (RTL of commit 7d700fb, flow of
commit b87a591, on the 1.1 floorplan with no channel regions yet), built by ``make layout`` with
4 and 6 threads (``NUM_THREADS=4 LONG_THREADS=6``) in 51 s from the clock tree on, and judged by
a whole sign-off run (signoff_full1, ``-j 6``, on that build).

Synthesis gave 18,151 cells and the eight macros. The tree stage takes each SRAM's clock gate, not
the SRAM's pin, off the clock net, and after the tree joins the gate's clock input to a tap net
through one BUFx8 at the tap. The gate, sized to ICGx4, stands beside the macro's clock pin.

Clock tree and route
--------------------

=======================  =====================  ==========  ==========  ==========
Stage                    Timing                 Setup SS    Hold SS     Hold FF
=======================  =====================  ==========  ==========  ==========
clock tree, as built     flow, estimate         -71.1 ps    -33.3 ps    -31.3 ps
clock tree, repaired     flow, estimate         +10.5 ps    +19.2 ps    +5.3 ps
global route, repaired   flow, estimate         +13.9 ps    +23.2 ps    -0.6 ps
final                    flow, extracted        +2.6 ps     +27.4 ps    +10.1 ps
final                    sign-off               +9.5 ps     +24.1 ps    +6.1 ps
=======================  =====================  ==========  ==========  ==========

The clock tree stage added 715 hold buffers in func and 43 in shift, where scan_en is now a
timed input. The final layout holds 1,407 hold buffers (budget 4,000), 194 of them in front of
SRAM inputs, against 325 on the 1.1 layout (``make sram-hold``). The router finished with no
violation and no overflow.

SRAM clock advance on the register mean, slow corner (``reports/final_sram_advance.txt``):

==========  ========  ========  ========  ========  ========  ========  ========  ========
Layout      A0        B0        A1        B1        A2        B2        Q0        Q1
==========  ========  ========  ========  ========  ========  ========  ========  ========
1.1         52.4      59.2      44.5      51.4      56.2      52.2      44.0      54.2
gated1      42.7      45.5      56.3      53.0      43.0      63.2      47.0      42.7
==========  ========  ========  ========  ========  ========  ========  ========  ========

Gate enables
------------

The setup slack at each gate's enable (ENA) at SS in func, from the sign-off's timing table,
against the same macro's ce_in:

==========  ==============  ==============
Macro       ENA setup       ce_in setup
==========  ==============  ==============
Q0          +198.7 ps       +320.7 ps
B0          +211.0 ps       +310.8 ps
Q1          +219.1 ps       +316.9 ps
B2          +242.0 ps       +365.1 ps
A2          +271.6 ps       +377.0 ps
A0          +285.4 ps       +394.2 ps
A1          +324.8 ps       +421.9 ps
B1          +337.5 ps       +436.3 ps
==========  ==============  ==============

The gate's enable is due 97 to 124 ps earlier than ce_in. Every enable arrives in time, so no enable is registered a cycle ahead.

Sign-off
--------

::

    signoff run signoff/frc_sampler.toml -j 6 --out build/signoff_full1
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       15 of 17 items passed
            fail exceptions: 11, recorded as 12 (within 0.02)
            fail timed_endpoints: 24502, recorded as 20367 (within 407)
    SIGNOFF FAIL frc_sampler (not signed off): 28 passed; failed: record

The record check compares with the figures of release 1.0, so it fails until the new layout is
recorded. The endpoints grew because scan_en is timed in shift, and one exception went with its
case analysis. Power on the workload's steady state was 49.67 mW with the adders (macros 32.85 mW
with adders, 14.35 mW by the model alone), IR drop 0.90%, latency 23 cycles, 2.0 cycles per
pixel.

Each macro's model power and its total with the adder (``power/instances.tsv``):

=========  ==========  ==========  ==========
Macro      Model       Adder       Total
=========  ==========  ==========  ==========
A0         1.891 mW    3.00 mW     4.891 mW
B0         1.868 mW    3.00 mW     4.868 mW
A1         1.851 mW    3.00 mW     4.851 mW
B1         1.860 mW    3.00 mW     4.860 mW
A2         1.838 mW    3.00 mW     4.838 mW
B2         1.855 mW    3.00 mW     4.855 mW
Q0         1.600 mW    0.25 mW     1.850 mW
Q1         1.590 mW    0.25 mW     1.840 mW
=========  ==========  ==========  ==========

Each total is at least the specified 4.5 or 1.5 mW.
