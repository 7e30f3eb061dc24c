Input hold of the model sessions on both parts
==============================================

The timing models are written from the SDC without its driving cells, and their sessions print the
worst slacks that the models are built on. On the compact part (final DEF 071a731c) they gave a
worst hold of -0.2 ps in func at FF and -11.1 ps in shift at SS, and on the standard part (final DEF
fdf8fda6) +0.7 and +20.7 ps. This run traces those figures. Both parts' final layouts were built
from the committed sources in the main build, with the DEFs above, and their hand-off views were
written with ``make handoff`` and ``make handoff PART=compact``. The sessions of the models gave::

   standard  func FF   worst hold slack 0.7 ps      compact  func FF   worst hold slack -0.2 ps
   standard  shift SS  worst hold slack 20.7 ps     compact  shift SS  worst hold slack -11.1 ps

``make input-hold`` then timed each part at SS and FF in both modes, once with the SDC as the
sign-off reads it and once with the model SDC, one corner a session on the hand-off SPEF, and gave
the worst hold of each input group and of the register-to-register paths. The 16 sessions and the
table took under a minute. The table is in the integration notes, section Input hold and the stated
drivers.

Paths
-----

==============================  =========  ==========  ================================================
Session                         Stated     No drivers  Worst path without drivers
==============================  =========  ==========  ================================================
compact, shift SS, scan_en      +16.1 ps   -11.1 ps    scan_en to u_registers.status[5]/SE (cfg_clk)
standard, shift SS, scan_en     +78.2 ps   +75.1 ps    scan_en to u_sequencer.active_height[4]/SE
standard, shift SS, registers   +20.6 ps   +20.7 ps    u_tile_loader.wr_valid to wr_addr[1]/SI
compact, shift FF, scan_en      +9.9 ps    +2.7 ps     scan_en to u_registers.status[5]/SE
compact, func FF, fill          +1.9 ps    -0.2 ps     fill_tdata[236] to u_fill_port.entry_1[236]/D
standard, func FF, fill         +1.7 ps    +0.7 ps     fill_tdata[6] to u_fill_port.entry_1[6]/D
==============================  =========  ==========  ================================================

The compact part's shift path at SS, without drivers::

   0.0    0.0   clock core_clk (rise edge)
   ...
                        0.0  238.6 v input external delay
     1    0.6    0.0    0.0  238.6 v scan_en (in)
    12   21.3  100.4   54.5  293.1 v input3043/Y (BUFx2_ASAP7_75t_L)
               100.8    3.5  296.6 v u_registers.status[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
   ...
                32.2    1.5  296.3 ^ u_registers.status[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  304.3   clock uncertainty
                        3.4  307.8   library hold time
                             -11.1   slack (VIOLATED)

Cause
-----

scan_en has a minimum input delay of 0 against the mean arrival of each clock, so its hold at a
cfg_clk register also counts from core_clk's mean arrival. Both parts enter their clocks alike:
core_clk's pin meets the root BUFx24 (9.4 fF on the compact part, 11.3 fF on the standard part) and
cfg_clk's pin one BUFx4 of its delay chain (0.8 fF). The stated BUFx4 driver therefore delays
core_clk's registers more than cfg_clk's. On the compact part at SS the reference register moves
from 268.4 to 238.6 ps without drivers (29.8 ps) and status[5]'s clock from 303.0 to 296.3 ps
(6.7 ps), and scan_en's own driver and edge give 4.1 ps, so 27.2 ps of the path's +16.1 ps rest on
the drivers.

The two parts differ in the scan_en net. On the compact part scan_en reaches status[5] through its
input buffer alone, 58.6 ps at SS, and hold repair added no buffer on scan_en (the compact part's
hold classes, run signoff14, count none). On the standard part three hold buffers (hold4648 to
hold4650, 81.3 ps at SS without drivers) stand ahead of the input buffer, its worst scan_en hold
at a cfg_clk register is +131.0 ps without drivers, and the same path to status[5] keeps +436.2 ps.
Its worst model-session hold at SS is a register-to-register path, which the drivers do not move.
The 31.8 ps between the parts' figures is therefore between different paths.

The func figures are the fill inputs' hold at FF, +1.9 and +1.7 ps with the stated driver, of which
2.1 and 1.0 ps rest on it. Every input group timed against its own clock keeps 1.6 to 4.4 ps on the
drivers.

Verdict
-------

No fault of the compact layout was found. It meets every hold with the stated drivers, as its
sign-off shows (+16.5 ps in shift at SS and +8.3 ps at FF, run signoff14), and the layout is
unchanged. The integration notes give each input group's hold with and without the drivers, and
say that in shift mode scan_en's hold at the compact part's cfg_clk registers absorbs a cfg_clk pin
late by 16.1 ps at SS and 9.9 ps at FF, less than the func crossings do. Not checked: a chip-level
timing of either part with a real clock driver, and why hold repair placed buffers on scan_en in
the standard part and none in the compact part (the flow's hold repair logs were not read).
