Fill port clock branch without hold cells
=========================================

The fill port's entry registers take fill_tdata, fill_tlast and fill_tuser through the input
buffer alone. Their inputs are timed from the register nearest the core_clk mean, so hold at FF
is met only if the entries are clocked well ahead of that register. This record follows the
branch of commit 2cc1e32, which left 509 hold cells on the fill inputs, through the slicing of
the entries' clock gates in commit 474fbfe. Every new layout was built by ``make cts NUM_THREADS=4
LONG_THREADS=4`` on one placement of the RTL of 474fbfe and measured by ``make port-branches``
on the tree stage's estimates. The first row of the table is the older build of the flow of
2cc1e32. The last build was then routed by ``make route`` and measured again on the flow's
extraction. Sign-off was not run.

Cause
-----

At FF the hold check of a fill input starts at the early arrival of the reference register and
ends at the late arrival of the entry register. The timer credits no common path between the
two, although both run through the core_clk port and the root buffer:

::

   42.80   25.95   28.00   43.31 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_R)
    ...
   1.29    7.30   17.16  177.88 v input2583/Y (BUFx4_ASAP7_75t_R)
           7.30    0.05  177.93 v u_fill_port.entry_0[135]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
   49.87   28.19   32.44   50.15 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_R)
    ...
                   8.00  163.03   clock uncertainty
                   0.00  163.03   clock reconvergence pessimism
                   4.16  167.19   library hold time
                          10.74   slack (MET)

The input buffer gives about 17 ps at FF. Against 8 ps of uncertainty, the hold time and the
derates, an entry register must stand about 15 to 20 ps ahead of the mean at FF for hold in func,
and a few ps more for the 5 ps hold margin of the scan shift repair, which also times the fill
inputs. In these builds no register 26 ps ahead or more carried a hold cell. Setup at SS allows the entries about 70 ps ahead of the mean. The sign-off allows any
port register at most 5% of the period (41.7 ps) from the mean at every corner.

The old band sat under two clock gates with a tree of buffers below each, which spread the
entries over 12 to 16 ps, and the gates hung on one buffer off the root. The taps nearest the
root stand 100 to 150 um from the north edge, so the wire alone kept the band near the mean.

Fix
---

Each entry is now clocked by eight gates, one for each run of 30 pins along the edge, with
tlast and tuser in the middle slice. The tree stage takes the tree's buffers out from under these
gates, sizes them to ICGx8DC and the entry registers to SDFHx4, and hangs each slice's pair of
gates on a branch of its own, tried on the nearest taps and the root. A slice more than 115 um
from the root gets a repeater halfway, because the root's wire to the ends of the band alone cost
72 ps at FF. The handshake registers' branch gets the same repeater.

The branches reach only part of the way. A branch that is earlier by fewer cells is earlier by
about twice as much at SS as at FF, so the registers that stand 26 ps ahead at FF stand about
60 ps ahead at SS. The last build has 94 hold cells left on the fill inputs, but its entries lie
up to 62.5 ps ahead of the mean at SS, beyond the sign-off's bound. Aimed at 36 ps at SS, the
same branches reached 48.3 ps there and left 319 hold cells.

Results
-------

Entry registers against the register mean, min / mean / max in ps. Hold cells count the cells
named by hold repair on the fill inputs' paths. Setup is the worst at SS from a fill data input
and from fill_tvalid, hold cells included.

=================================  =====================  =====================  ==========  ==============
Layout                             SS                     FF                     Hold cells  Setup data / tvalid
=================================  =====================  =====================  ==========  ==============
2cc1e32, two gates, one branch     -17.1 / -9.9 / -5.2    -17.3 / -6.2 / -1.5    509         -52.9 / -32.5
16 gates, one branch, tree kept    +7.2 / +25.3 / +36.6   +28.7 / +45.6 / +55.9  1,443       -181.3 / -56.9
a branch per slice, ICGx3          -19.4 / -8.6 / +2.5    -15.0 / -4.3 / +7.3    380         -30.7 / -62.2
buffer halfway on the tap net      -36.9 / -14.4 / +4.6   -9.8 / +3.5 / +19.2    650         -77.5 / -39.6
SDFHx4, ICGx8DC, root in reach     -59.6 / -46.3 / -23.9  -38.0 / -16.4 / -3.7   316         -54.8 / -84.0
repeaters, 474fbfe                 -62.5 / -54.8 / -43.8  -37.4 / -24.9 / -12.2  94          -29.7 / -76.5
474fbfe aimed at 36 ps at SS       -48.3 / -34.2 / -19.7  -28.2 / -15.5 / -2.8   319         -20.3 / -14.9
=================================  =====================  =====================  ==========  ==============

On 474fbfe the entries stand -46.1 / -35.5 / -23.0 ps at TT. Of the 245 fill inputs, 145 carry
neither a hold cell nor an input buffer that hold repair sized to a hold cell. Their worst
setup at SS is +9.3 ps (fill_tdata[230]) and their worst hold at FF +2.5 ps. fill_tready keeps
+22.1 ps of setup from ready and +13.8 ps from the reset copy. The core_clk mean is 313.3 ps at
SS, and the SRAM clock gates stand 1.74 to 2.38 um from their pins. ``make bench-sim`` passed 12
of 12 and ``make equiv`` proved the placed netlist of the sliced RTL.

Routed
------

``make route`` on 474fbfe finished with no router or antenna violation and added 15 hold buffers.
On the flow's extraction (``make port-branches PORT_DB=build/flow/route.odb``) the entries stand
-64.0 / -53.5 / -37.0 ps at SS, -41.8 / -35.2 / -28.2 at TT and -30.9 / -25.0 / -16.9 at FF, and
the handshake registers -53.2 at SS and -31.0 at FF. The fill inputs carry 89 hold cells:

::

   slack fill_tready_from_ready setup_slow 58.5 hold_fast 9.7
   slack fill_tready_from_reset setup_slow 51.4 hold_fast 12.5
   slack fill_tvalid setup_slow 18.6 hold_fast 2.9
   slack fill_data setup_slow 8.9 hold_fast -4.9

The stage ends at -1.1 ps of setup at SS (TNS -2.1 ps) and -2.8 ps of hold, with the core_clk
insertion at 313.5 ps mean at SS. The fill data hold miss at FF is left to the ECO stage, which
was not run.

Open
----

- The last build breaks the sign-off's port register bound at SS, so it must not be merged as
  it is. Within the bound, the branches give the latest entries about 20 ps at FF at best, so
  the fill inputs keep hold cells unless the check gains the common path or the input path gains
  delay.
- Hold repair also sizes input buffers to hold cells (HB1 to HB3), which the hold cell count does
  not see. The last build has 8 of them and the build aimed at 36 ps has 128.
- The tree stage's own report reads fill_tvalid and some fill data inputs at -8.7 ps of hold at
  FF, where ``make port-branches`` reads +12.8 and +2.4 ps on the same database. The gap was not
  traced.
- The tap reach was raised to 260 um for every port. The kernel and output ports have 125 and 1
  hold cells on the last build.
- The ECO stage, sign-off, leakage and the area of the larger registers and gates were not
  checked.
