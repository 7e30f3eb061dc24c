Closing the 1.2 GHz layout on the fill inputs
=============================================

These layouts took the merged sources of release 3.0 (re-timed datapath, port regions and
branches, SRAM gates locked) from placement to the ECO stage with ``make layout NUM_THREADS=4
LONG_THREADS=8``, one change at a time, and read the flow's timing on its extraction. Every
register-to-register path met setup at SS from the first complete layout on. What stayed open is
the fill port's input paths.

Cause
-----

A fill input is timed from the register nearest the core_clk mean (the reference) to a fill
entry, with a minimum input delay of 0. At FF the hold check starts at the reference's early
arrival and ends at the entry's late arrival, and the timer gives no credit for the clock path
that the two share. Against 8 ps of uncertainty, the hold time and the derates on about 150 ps
of clock path, the input buffer's 17 ps leaves the entries about 24 ps short at FF when they are
clocked at the mean. Setup at SS has about 70 ps to spare with no delay cell. A delay cell buys
hold at FF at about 2.5 times its cost in setup at SS, and a branch that is earlier by fewer
cells is about twice as early at SS, where the sign-off bounds every port register to 41.7 ps
from the mean. The window is therefore a few picoseconds wide, and the repairs overshot it.

What was changed
----------------

==========  ==================================================================  ==============  ==========
Layout      Change                                                              Setup at SS     Hold at FF
==========  ==================================================================  ==============  ==========
layout1     branches of 2cc1e32, hold repaired in every stage                   -44.7 (route)   n/a
trial       the same, routed past the stop                                      -52.8           +10.1
layout2     eight gates a fill entry, ICGx8DC, SDFHx4, aimed 10 ps early        -22.9 (route)   n/a
layout3     aimed 22 ps early at SS                                             -29.3 (route)   n/a
layout4     fill hold repaired only in the ECO stage (func)                     -51.1           +10.1
layout5     tree kept under the gates, SDFHx1                                   -34.7 (route)   n/a
layout6     fill inputs out of the clock tree stage's shift repair too          -84.6           +10.1
layout7     input buffers kept at their size, fill hold margin 3 ps             -17.3           +3.1
layout9     SDFHx4 entries, margin 2 ps                                         -25.8           +2.2
layout10    SDFHx1 entries, aimed 15 ps at SS and 12 ps at FF                   -17.5           +0.2
layout11    aimed 20 ps at both corners                                         -15.1           0.0
layout13    advance taken as the least one, every register within 34 ps         -14.2           0.0
layout14    fill hold margin 4 ps (kept)                                        -22.9           +4.0
==========  ==================================================================  ==============  ==========

Setup is the flow's worst at SS in func after the ECO stage, or at global route where the stage
stopped (route). Hold is the flow's worst at FF. In every complete layout the setup misses were
on fill inputs alone, and before the ECO stage's hold repair the whole design met setup at SS
with +16.1 ps (layout6).

The repairs of the clock tree and routing stages put delay cells on the fill inputs from
placement estimates, up to six deep (230 ps at SS on fill_tdata[114] in layout5), and no later
stage takes them out. The ECO stage then resized the input buffers into HB2 and HB3 cells that
drive both entries (99 ps at SS on fill_tvalid in layout6). Hold on the fill inputs is now
repaired only in the ECO stage on extracted wires, with the input buffers kept at their size
and a margin of its own. With a 2 ps margin the sign-off read setup -15.0 ps and hold -0.97 ps at
FF on fill_tdata[34] (``signoff run ... --only slack,electrical,clocks,parasitics``, layout11),
so the flow reads the fill inputs' hold about 3 ps high, and the kept layout repairs them to 4 ps.

SDFHx4 entries hold about 6 ps less than SDFHx1 but need 32.5 ps of setup against 20.6 ps, so
they cost more than they gained. The branches of slices 3 and 5, a BUFx4 on the root net with a
long wire, stood -29 ps at SS and -21 ps at FF. Those that the taps allowed for the other slices
were earlier at SS than at FF by a factor of two to six, and slice 4 found no branch earlier than
-4.9 and -1.9 ps within the bound.

Not run
-------

Only layout11 was read by the sign-off before the kept layout, and only its slack, electrical,
clocks and parasitics groups. The layouts that stopped at global route were not routed.
