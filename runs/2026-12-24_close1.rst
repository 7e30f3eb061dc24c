Fill inputs closed on the sign-off's extraction
================================================

The first layouts of the mended kernel port (sources of commit 2c5ea9d, ``make gds`` with 4 and 8
threads) were timed with ``signoff run ... --only timing``. The compact part passed. The standard
part failed::

    fail setup/func/SS: -9.4e-05 ns (at least 0), fill_tdata[28] to u_fill_port.entry_0[28]$_DFF_P_/D
    fail hold/func/TT: -0.000578 ns (at least 0), fill_tvalid to u_fill_port.write_pointer$_DFF_P_/D
    fail hold/func/FF: -0.002143 ns (at least 0), fill_tvalid to u_fill_port.write_pointer$_DFF_P_/D;
         7 of 11151 endpoints miss, by 0.00849 ns in all

The flow's own final timing had read the same layout at 0.0 ps of setup at SS and +0.8 ps of hold
at FF.

Cause
-----

The same layout was timed in the layout tool three ways, and with the sign-off's own timer on the
sign-off's parasitics:

==========================================  ==============  ===============  ==================
Timing of the standard layout, ps           write_pointer   entry_1[34]      entry_0[28]
                                            hold at FF      hold at FF       setup at SS
==========================================  ==============  ===============  ==================
Sign-off                                    -2.14           -1.79            -0.09
Layout tool, its own extraction             +2.05           +0.89            -0.37
Layout tool, sign-off's parasitics          -2.23           -1.79            +0.37
==========================================  ==============  ===============  ==================

The layout tool's extraction with and without the kit's via resistance gave the same figures. On
its own extraction the required time of the write pointer end was 7.2 ps earlier than the
sign-off's, so most of the gap lies in the clock arrival of the handshake registers. With the
sign-off's parasitics the layout tool's timer, reading the inputs of a gate one at a time, came
within 0.5 ps of the sign-off. Every failing end had room on its other side:

====================================  ============  ===========
End                                   Setup at SS   Hold at FF
====================================  ============  ===========
u_fill_port.write_pointer             +10.00        -2.14
u_fill_port.entry_1[34]               +18.20        -1.79
u_fill_port.entry_1[32]               +17.83        -1.68
u_fill_port.entry_0[34]               +17.22        -1.14
u_fill_port.entry_0[32]               +16.82        -0.98
u_fill_port.ready                     +5.66         -0.59
u_fill_port.entry_1[15]               +17.03        -0.17
u_fill_port.entry_0[28]               -0.09         +9.98
====================================  ============  ===========

Fix
---

Commit aaf6aef adds the closing stage ``flow/close.tcl`` after the ECO stage. It writes the
layout, has OpenROAD extract it with the kit's rules and via resistance (the hand-off's
extraction script), reads the result for each corner and times the fill inputs' ends on it. Each
end under 2 ps of hold or setup takes, on its worst path from the pin, the one cell and variant
of its function that leaves the most over both margins at every end that the cell reaches. The
stage routes the edits and measures again, in up to two passes, and writes the final layout.

On the standard layout 32 ends stood under the margins. Pass 1 changed 25 cells (hold buffers
upsized, input buffers of setup-bound ends upsized, the write pointer's AO32 to AO32x2 in LVT),
pass 2 one more, and one end was left under the setup margin (u_fill_port.ready, +3.3 ps hold
and +1.8 ps setup). On the compact layout 7 ends stood under the margins and 5 cells changed.
The sign-off's timing then passed on both parts, and these layouts went on to a full sign-off
(SIGNOFF PASS, 29 passed each) but failed the clock tree check (run tree51). The final layouts,
with the clock tree of run tree51, ran the stage again:

================================  ==============  ==============  ==============
Sign-off, ps                      Standard,       Standard,       Compact,
                                  first layout    final layout    final layout
================================  ==============  ==============  ==============
Setup WNS at SS, func             -0.09           +0.1            +9.2
Hold WNS, func, worst corner      -2.14 (FF)      +0.9 (FF)       +2.6 (FF)
================================  ==============  ==============  ==============

On the final standard layout the stage left no fill end under its margins, yet the sign-off read
fill_tvalid to u_fill_port.valid[1] at +0.1 ps of setup and fill_tlast to u_fill_port.ready at
+0.9 ps of hold: on these ends the layout tool's timer and the sign-off's differ by at least 1.9
ps on the same parasitics, more than the 0.5 ps measured on the ends of the first layout.

The compact layout's stitch stage had first stopped: an added spare island reached none of the
last 8 cells, because the greedy choice counted cells up to 0.5 um inside the reach from a grid
point and the island then stood up to 1.4 um away. Commit 2c5ea9d counts only the cells within
the reach less that distance.

Not checked
-----------

The stage judges only the fill inputs' ends. The difference between the layout tool's timing and
the sign-off's on the same parasitics was measured end by end only on the first standard layout,
and on the final one only at its two worst ends.
