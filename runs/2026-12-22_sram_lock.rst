SRAM clock gates and SRAM input hold at 1.2 GHz
===============================================

The first layout of the 1.2 GHz main line (833 ps) takes up two items of ``sram_gates``: the
SRAM clock gates that the clock tree stage's setup repair moved away from their pins (J2), and
the hold at the SRAM inputs, which the sign-off read 8.1 ps below the flow at bank A0's wd_in[40]
in release 2.1 (J4). The layout was built with 4 threads by ``make eco`` and ``make gds`` from the
flow of commit 7c8e92d, and judged by ``signoff run signoff/frc_sampler.toml --only slack`` and
``--only clocks``. Its setup misses the 833 ps period at the fill port, whose paths are being
re-timed apart from this work, so the routing stage's setup floor was lowered from -20 to -60 ps in
the working tree for this build alone (the global routes missed by 30.9 ps). That change is not
committed.

Gates
-----

The clock tree stage now locks each SRAM clock gate once it stands beside its macro's clock pin,
keeps it locked through the slew, setup and hold repairs, frees it for the stage's legalization
alone and locks it again. The routing and ECO stages keep the lock through their repairs. Each
stage writes the gates' distance from their pin (``cts_sram_gates.txt``, ``route_sram_gates.txt``,
``eco_sram_gates.txt``), and ``make sram-gates`` writes ``sram_gates.txt`` from the final database
and fails on a gate more than 3 um from its pin (centres, Manhattan). With the reach set to 1.8 um
in a scratch copy of the flow it failed on six gates, as it should.

Distance of each gate from its macro's clock pin and from its edge, in um (pin / edge):

=============  =============  =============  =============  =============  =============  =============  =============  =============
Stage          A0             B0             A1             B1             A2             B2             Q0             Q1
=============  =============  =============  =============  =============  =============  =============  =============  =============
2.1 final      6.87 / 5.36    2.37 / 1.13    11.08 / 10.38  11.73 / 7.25   2.38 / 1.15    7.77 / 5.18    16.71 / 16.11  15.04 / 2.14
cts            1.84 / 1.15    1.83 / 1.13    1.84 / 1.15    1.84 / 1.15    2.38 / 1.15    1.83 / 1.13    1.75 / 1.15    1.74 / 1.13
route          as cts
final          as cts
=============  =============  =============  =============  =============  =============  =============  =============  =============

Every SRAM clock stays in its band by the flow's final report (34.4 to 45.7 ps ahead of the
register mean, 50 +- 20 allowed), and ``scripts/check_clock_tree.py`` passes:

::

    clock tree: core_clk   3940 register clock pins, insertion 306.8 to 336.2 ps, mean 322.2 ps, skew 29.4 ps (at most 47)  pass
    clock tree: cfg_clk     135 register clock pins, insertion 324.5 to 334.3 ps, mean 328.3 ps, skew 9.8 ps (at most 47)  pass
    clock tree: cfg_clk mean insertion +6.1 ps from core_clk's (within 30)  pass

``--only clocks`` passed all 16 items. The mean register insertion at SS is 298.8 ps for core_clk
and 305.9 ps for cfg_clk (at most 330 ps for release 2.1), the skew 29.4 ps, the port skew 16.0 ps
and the largest clock slew at TT 47.2 ps.

Hold at the SRAM inputs
-----------------------

``make sram-hold`` now also writes the hold slack of every SRAM input at FF, timed as the final
stage times the layout, and ``make sram-hold-gap`` compares it pin by pin with the sign-off's table
of ends (``timing/func/FF/sta.tsv``). Of the 2,124 SRAM inputs, 1,908 are timed by both.

=========  =============  =================  ===============
Macro      Worst, flow    Worst, sign-off    Widest gap
=========  =============  =================  ===============
A0         +15.75 ps      +13.40 ps          5.58 ps
B0         +18.39 ps      +17.11 ps          4.33 ps
A1         +14.29 ps      +12.95 ps          2.55 ps
B1         +16.17 ps      +14.06 ps          4.43 ps
A2         +14.40 ps      +11.35 ps          6.78 ps
B2         +16.52 ps      +16.33 ps          2.66 ps
Q0         +14.25 ps      +12.37 ps          5.17 ps
Q1         +19.48 ps      +19.36 ps          3.46 ps
=========  =============  =================  ===============

The worst SRAM input at sign-off is A2's wd_in[223] with +11.35 ps, which the flow gives +14.41 ps,
a gap of 3.06 ps. A0's wd_in[40] holds +21.60 ps in the flow and +18.35 ps at sign-off (3.25 ps).
Over all inputs the gap averages 2.01 ps and reaches 6.78 ps at A2's we_in, which holds +90.34 ps.
Among the 449 inputs within 20 ps of hold in the flow it reaches 3.93 ps.

Cause of the gap
----------------

The gap was split on the routed and the final layout by timing the SRAM inputs at FF four ways:
the flow as it is, the flow with the fast corner alone, the layout tool's timer on the sign-off's
extraction (the hand-off extraction script, which uses the sign-off's extractor, rules and via
resistance), and the sign-off's timer on that extraction as the sign-off runs it. The last gave the
sign-off's slack at A2's wd_in[223] to 0.01 ps. On the final layout, flow less the other, over the
1,908 inputs:

====================================================  ========  ===============
Part                                                  Mean      Range
====================================================  ========  ===============
Both corners loaded against the fast corner alone     0.00 ps   0.00
Flow's extraction against the sign-off's              1.51 ps   -2.96 to 6.71
Timer against timer, on the sign-off's extraction     0.51 ps   -8.94 to 0.94
All                                                   2.01 ps   -8.69 to 6.78
====================================================  ========  ===============

The gap is therefore the layout tool's own extraction. At A2's wd_in[223] the macro's clock pin is
reached 3.48 ps later on the sign-off's wires (153.55 against 150.07 ps), 2.29 ps of it in the
ICGx4's delay (67.59 against 65.30 ps) behind the long wire from the tap buffer, while the data
comes 0.34 ps later. At A0's wd_in[40] the pin is reached 2.69 ps later, 1.75 ps of it in the gate
(51.53 against 49.78 ps). In release 2.1 A0's gate stood 6.87 um from its pin, and the gate's delay
into the pin was 69.3 ps in the flow and 74.5 ps at sign-off. The gate beside the pin now drives
little more than the pin, which is consistent with the smaller gap, but the 2.1 layout was not
split this way.

The cause was not removed. Giving the cut layers the kit's via resistance before the flow's
extraction changed no slack, and taking it out of the sign-off's extraction moved that further
from the flow (1.72 ps on average), so the via resistance alone is not the difference. Timing the
repairs on the sign-off's extraction would need that extractor inside every round of the ECO stage.

Margin
------

The ECO stage therefore repairs the SRAM inputs to 14 ps of hold, 4 ps above its own 10 ps, by
raising the hold uncertainty at the eight SRAM clock pins from 8 to 12 ps in its func and shift
repairs. The constraints and the sign-off are unchanged. Of the 14 ps, 5 ps stay for the chip's
flat timing, so the gap may take 9 ps, and the widest measured gap is 6.78 ps.

SRAM input hold buffers by ``make sram-hold``:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Database   A0     B0     A1     B1     A2     B2     Q0     Q1     All
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====
cts        0      0      0      0      123    170    0      0      293
route      0      0      0      0      123    170    0      0      293
final      0      0      31     25     130    170    19     18     393
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The routed layout's worst SRAM input held +10.70 ps in the flow, so the 100 buffers of the ECO stage
are the wider margin's. The 293 of the clock tree stage are at pair 2, whose macros the stage's
placement estimates clocked 21.6 ps (B2) and 31.4 ps (A2) ahead of the register mean, before the
ECO stage tapped them again on extracted wires (37.8 and 41.5 ps). The 393 exceed the 325 that the
power bounds of release 2.1 allow on SRAM inputs.

Sign-off
--------

``--only slack``: setup at SS misses by 70.9 ps at u_fill_port.entry_0[233] (442 ends), hold holds
+5.5 ps at FF (kern_tdata[67] into u_kernel_port.beat_data[67]), +12.2 ps at TT and +12.7 ps at SS.
The layout holds 2,612 hold buffers, against 1,315 in release 2.1.

Not checked
-----------

One layout was built. A layout with the ECO stage's 10 ps at the SRAM inputs was not built, so the
buffers that the wider margin costs are read off the routed layout's slack. The routing and ECO
stages were not replayed without the lock. The sign-off's other groups, equivalence and the own
checks other than the clock tree and gate checks were not run. Setup at 833 ps is not met.
