Clock tree, first builds
========================

The clock tree stage was brought up on the placed database of the morning (placed setup WNS -28.9 ps).
Both trees were built by the router's tree builder with the SRAM clock pins taken off core_clk, cfg_clk was
delayed at its root to core_clk's mean insertion, and each SRAM clock pin was hung on the register tree
through a buffer of its own.

The first build missed on two counts. Hold repair stopped at its buffer cap with the slow corner still
76 ps short, and four of the six bank macros were clocked only 7 to 26 ps ahead of their channel registers
instead of about 50 ps::

    Startpoint: fill_tdata[60] (input port clocked by core_clk)
    Endpoint: u_fill_port.entry_0[60]$_DFF_P_
     361.9   input external delay (reference pin, early)
     425.0   u_fill_port.entry_0[60]$_DFF_P_/CLK (late)
     -76.4   slack (VIOLATED)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5191 buffers

Every input port has a minimum budget of 0 ps against the mean register arrival. The reference pin is
timed early and the capture register late, so 5% derate on each side of a 420 ps tree costs about 42 ps,
and uncertainty and hold time add 16 ps more. Each of the 540 input bits therefore needs about 80 ps of
delay at the slow corner. The SRAM advance fell short because the first build hung the SRAM buffer at the
SRAM pin, so the tap net took the long wire and its own sub-tree slowed down (core_clk skew grew from 17 to
42 ps).

Fixes that went into the stage:

- The SRAM clock buffer (BUFx12) stands beside the driver of the tap net and drives the long wire itself.
- The tap is chosen again over up to five passes, with the wire delay per micron that the last pass
  measured for each SRAM.
- Hold repair may use the kit's HB delay cells, which every other step leaves alone, and pads only the
  ends that miss its margin.

================================  ==============  ==============
Figure                            First build     Stage as kept
================================  ==============  ==============
core_clk insertion (estimate)     412 to 454 ps   398 to 407 ps
Bank SRAM advance                 7 to 26 ps      33 to 68 ps
Hold buffers                      5,191 (capped)  2,382
Slow hold WNS after repair        -76.4 ps        +28.3 ps
Fast hold WNS after repair        -48.7 ps        +5.4 ps
Slow setup WNS after repair       +7.2 ps         +8.1 ps
================================  ==============  ==============

A tree of LVT buffers gave 280 to 297 ps of insertion against 392 to 409 ps in RVT, which would cut the port
hold padding by about a quarter. The tree was kept in RVT, as the plan's Vt mix asks. Figures here are
placement estimates, with clock wires priced on M5.
