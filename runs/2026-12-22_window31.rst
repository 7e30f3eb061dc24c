Fill input window at 833 ps
===========================

This record measures the window of the fill inputs on release 3.0's final layout (commit 9d2a46b,
final DEF cb3a7428) before any layout of release 3.1 was built, and works the closing budget of
the first attempt from it.

Method
------

``make fill-window`` times each fill end in one session a corner and mode, as the sign-off does:
the func and shift constraints, the register nearest the core_clk mean as the reference of the
fill budgets, and either the sign-off's own parasitics of the layout (``spef``) or the flow's
extraction (``flow``). For every end it gives the slack, the delay of the hold cells on the path
(each cell from its input pin to its output) and the entry's clock against the reference
register. The window of an end is its slack with the hold cells taken out and the entry clocked
as the reference register, the early arrival for setup and the late one for hold. It is figured
from the timed path, so the smaller load that a removed cell leaves on the input buffer is not
counted. Sessions on the sign-off's parasitics agree with the sign-off's own slack on the same
ends within 0.7 ps (the column "sign-off minus session" of ``build/window/summary.txt``), except
the four fill_tvalid ends, which the sign-off reads 0.3 to 5.9 ps better.

The classes are the data (fill_tdata into both entries, 480 ends), tlast and tuser into the
entries (8 ends) and fill_tvalid into the handshake registers (ready, valid and the write
pointer, 4 ends).

Measured window
---------------

Sign-off parasitics, min / mean / max in ps. Hold in shift equals hold in func at every corner,
since both modes give the fill inputs a minimum delay of 0 on the same clocks.

=====================  ===================  =======================  =======================  =======================
Class                  Setup SS             Hold SS                  Hold TT                  Hold FF
=====================  ===================  =======================  =======================  =======================
data                   58.6 / 71.7 / 78.5   -27.6 / -25.2 / -15.8    -24.6 / -22.9 / -14.8    -24.5 / -21.7 / -14.6
tlast, tuser           74.0 / 75.6 / 78.1   -27.2 / -25.0 / -23.6    -24.2 / -22.7 / -21.8    -23.6 / -23.0 / -22.4
fill_tvalid            36.3 / 50.5 / 57.4   -32.3 / -23.5 / -20.1    -25.6 / -18.8 / -16.0    -22.9 / -16.8 / -13.4
=====================  ===================  =======================  =======================  =======================

The reference register's early and late arrivals are 263.9 and 314.4 ps at SS (mean 289.2),
188.6 and 223.9 at TT and 146.1 and 173.0 at FF (mean 159.5). Their spread, 50.5 ps at SS and
26.9 ps at FF, is what the timer credits nowhere on a fill input, and it is more than the 5%
derates of the mean alone.

The window is therefore near release 3.0's own record (70 ps of setup, 24 ps of hold short at FF)
and not the 10 ps short that the kit's cell figures suggested. Hold at SS binds harder than hold
at FF, by 3 ps on the data. Release 3.0's -22.0 ps is the window's 58.6 ps less what its means
cost: the entries' branches stood 2 to 35 ps ahead of the reference at SS (43 ps at the
handshake registers for hold), and the hold cells added 28 to 86 ps at SS, against a hold need of
at most 28.

Flow extraction against the sign-off
------------------------------------

On the same ends the flow's extraction reads the hold window 0.4 ps better than the sign-off's
parasitics at FF (mean -21.3 against -21.7) and 1.2 ps better at SS (-24.0 against -25.2), and
setup within 1.1 ps. The flow's hold target on the fill inputs is therefore the measured gap and
a little more, 2 ps, in place of release 3.0's 5 ps and the 10 ps of the rest of the design.

Delay cells by ratio
--------------------

``python3 scripts/delay_ratio.py --slew 20 --load 1.5 3 5`` reads the kit's INVBUF Liberty at SS,
TT and FF (mean of rise and fall, no derate). Lines of interest:

=====================  =======  ===========  ===========  =========
Cell                   Load     SS           FF           SS / FF
=====================  =======  ===========  ===========  =========
BUFx6f_ASAP7_75t_SL    1.5 fF   16.6         10.7         1.55
BUFx6f_ASAP7_75t_SL    5 fF     19.5         12.2         1.59
BUFx12_ASAP7_75t_SL    1.5 fF   23.0         15.3         1.50
BUFx24_ASAP7_75t_SL    1.5 fF   23.7         16.0         1.48
HB1xp67_ASAP7_75t_SL   1.5 fF   25.8         15.0         1.72
HB1xp67_ASAP7_75t_R    1.5 fF   40.0         21.0         1.90
=====================  =======  ===========  ===========  =========

With the derates a cell costs 1.05 times its SS delay in setup and gains 0.95 times its FF delay
in hold, so an SLVT buffer costs about 1.7 ps of setup at SS for each ps of hold at FF, against
about 2.1 for release 3.0's HB1xp67_R.

Budget of attempt 1: delay cells by ratio, entries at the mean
---------------------------------------------------------------

* The entries' gate branches aim their latest register at the register mean at every corner
  (release 3.0 aimed them 10 to 15 ps ahead and kept the earliest). The handshake registers'
  branch aims at 30 ps ahead at SS and 16 at FF, 4 ps earlier at FF than release 3.0 placed it.
* Hold on the fill inputs is repaired last, on extracted wires, with BUFx6f_ASAP7_75t_SL alone
  and a 2 ps margin, after the rest of the design is repaired with its own cells. The input
  buffers keep their size.
* Worked per end from the window: with a 2 ps margin the worst entry needs three cells at FF
  (0.95 x 3 x 10.7 = 30.5 ps against 26.5) and two at SS, and the least setup left at SS is
  58.6 - 1.05 x 3 x 16.6 on the worst case of a setup-poor end, +11.3 ps over all 488 entry ends
  (468 take three cells, 20 take two, 1,444 cells if no two ends share one). BUFx12_SL gives
  +9.7 ps with 976 cells, and BUFx4f_SL +8.9 ps.
* fill_tvalid, from the same layout without its hold cells: the ready register has +12.9 ps of
  setup and +0.6 ps of hold at FF on its present branch, and 4 ps more advance at FF costs about
  5 ps of setup at SS, which leaves it about +8 ps with no cell. The write pointer has +27.6 ps and
  -9.0 ps, so it takes one cell and keeps about +5 ps. The valid registers keep about +28 ps.
* Setup left at SS: about +5 ps at the worst end (the write pointer) and +11 ps at the worst
  entry, before the slices' spread about the mean, which moves an end's setup and its hold need
  together at about the cells' own ratio.
* SLVT share: up to 1,444 more SLVT cells, about 19% of the cells against the 28% bound.

Not measured here: hold in shift on the sign-off's parasitics equals func on every end, so the
shift minimum delay of 0 costs nothing beyond func; the wire means of the plan is not budgeted in
this attempt.
