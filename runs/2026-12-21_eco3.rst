SRAM clocks behind a second buffer
==================================

The third whole sign-off missed hold at FF by 0.02 ps on one SRAM write-data input. Its path shows the
SRAM clocked 48 ps after its channel register at the fast corner, although it ran 35 ps ahead at the slow
one::

    0.1771 ^ g_bank_pair[2].u_bank_pair.channel_data[44]$_DFF_P_/CLK
    0.1640 ^ sram_clock3384/Y (BUFx12_ASAP7_75t_R)   48.6 fF
    0.2247 ^ g_bank_pair[2].u_bank_pair.u_frame_b.u_macro/clk   slew 0.1377

The single SRAM clock buffer stood at its tap and drove up to 150 um of wire and the 25 fF clock pin. The
wire's delay does not shrink with the corner as the tree's cells do, so the advance turned into a lag at
FF, every SRAM input needed padding there, and the pin's slew reached 137 ps.

Fix: each SRAM clock now passes a BUFx8 at the tap and a BUFx8 at the pin, so that the long wire drives a
single buffer input. The tap is chosen with the two buffers' measured delay plus the wire's, which is
priced as a distributed RC line (0.0018 ps per um squared).

================================  =====================  =====================
Figure (flow's extraction)        One buffer             Two buffers
================================  =====================  =====================
Hold buffers after the tree       2,506                  1,740
Hold buffers, final layout        about 3,900            2,203
SRAM advance at SS                26 to 65 ps            19 to 70 ps
Slow setup WNS                    +15.5 ps               +10.8 ps
Fast hold WNS                     +5.1 ps                +5.3 ps
================================  =====================  =====================

The two bank SRAMs of pair 0 stay 19 and 26 ps ahead. Their clock pins lie at the north end of the west
channel, where the tree nets within reach arrive either at about 246 ps (83 um away) or at 284 ps and later
(121 um away), so by the flow's estimate no tap gives them 50 ps within 15 ps. Hold repair covers the
difference.
