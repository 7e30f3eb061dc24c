Compact part: clock tree, routing and ECO attempts
==================================================

Each attempt ran the clock tree, routing and ECO stages of the compact floorplan (run
``compact_fp``) with ``make eco NUM_THREADS=4 LONG_THREADS=8``, and was read with ``signoff run
signoff/frc_sampler_compact.toml --only slack,electrical,clocks,parasitics`` under its own
``--out``, then with the clock tree check and ``make hold-classes``. The floorplan and placement
were the same in every attempt (placed DEF 3d4833ac). The figures of c1 and c3 are the final
stage's on the flow's extraction: c1 was rebuilt in its folder before a sign-off run, and c3's
folder was rebuilt with c4's settings before its sign-off run, so neither has sign-off figures.

Attempts
--------

==  =============================================  ==================================================  ====================
ID  Change                                         Result                                              Kept
==  =============================================  ==================================================  ====================
c1  none: the standard part's settings             A2's SRAM clock gate 3.45 um from its pin (bound    no
                                                   3 um); flow setup at SS +0.5 ps
c2  SRAM clock gates stood on their sites beside   every gate 1.76 to 1.83 um from its pin; slack,     no
    the pins and locked before legalization        electrical, clocks and parasitics pass; 2,375 hold
                                                   buffers, 715 of them on SRAM inputs
c3  c2 with a BUFx16f at each SRAM tap             1,661 hold buffers, none on SRAM inputs; SRAM       no
                                                   advance up to 70.0 ps (A2), at the band's edge
c4  c2 with a BUFx12 at each SRAM tap              2,025 hold buffers, 310 on SRAM inputs; advances    yes (final DEF
                                                   36.9 to 51.7 ps; slack and clocks pass              071a731c)
==  =============================================  ==================================================  ====================

c1: the placer fills the channel strip beside each SRAM clock pin with the pair's channel
registers. Legalized together with them, the gate of A2 found its nearest free site six rows
below the pin:

::

   g_bank_pair\[2\].u_bank_pair.u_frame_a.u_macro gate ... x_um 230.229 y_um 142.965 pin_um 3.45 edge_um 1.15 status LOCKED FAIL

The compact settings now stand each gate on the nearest free site of the pin's row, clear of the
tap cells, and lock it before legalization, so that the registers give way
(``sram_gate_sites_first``). The standard part keeps legalizing the gates with the other cells.

c2: on the lower tree no tap within reach arrives early enough for the planned advance, so every
bank taps the root net, about 170 um from its pin. The tap buffer drives that wire, and with a
BUFx8 the clock gate at the pin took 86 ps at FF:

::

   41.1   87.5 ^ sram_clock3480/Y (BUFx8_ASAP7_75t_R)
   85.8  173.4 ^ g_bank_pair[2].u_bank_pair.u_frame_b.u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_R)

Pair 2 was clocked 32.4 and 43.8 ps ahead of the register mean, against 56.5 and 63.2 ps in
release 3.1, and hold repair put 423 buffers on its inputs. The total of 2,375 was above release
3.1's 2,352.

c3 and c4: a stronger tap buffer clocks the far SRAMs earlier. The delay buffers at the taps move
an SRAM by about 40 ps, so the tap buffer is the finer step. BUFx16f took A2 to 70.0 ps and B0 to
67.3 ps, at the edge of the 50 +- 20 ps band, and BUFx12 took every SRAM to 36.9 to 51.7 ps.

Sign-off slack by mode and corner
---------------------------------

=======  ==========================  ==========================  ==========================  ==========================
Attempt  Setup func SS / TT / FF     Hold func SS / TT / FF      Setup shift SS / TT / FF    Hold shift SS / TT / FF
=======  ==========================  ==========================  ==========================  ==========================
c1       +0.5 / +62.1 / +90.5 flow   +22.4 / +9.0 / +3.3 flow    not read                    not read
c2       +2.3 / +65.0 / +92.8        +19.5 / +10.4 / +2.4        +1,199.5 / +1,290.6 /       +14.9 / +16.8 / +7.4
                                                                 +1,339.1
c3       +1.0 / +63.3 / +92.4 flow   +18.8 / +8.7 / +3.9 flow    not read                    not read
c4       +0.7 / +62.2 / +92.3        +20.9 / +8.3 / +2.0         +1,200.3 / +1,291.7 /       +16.5 / +15.7 / +8.3
                                                                 +1,339.6
=======  ==========================  ==========================  ==========================  ==========================

Figures in ps. Those marked "flow" are the final stage's.

Hold buffers by class
---------------------

=========================================  =========  ==========  ==========
Class                                      c2         c4          3.1
=========================================  =========  ==========  ==========
fill inputs                                943        1,013       1,092
kern inputs                                177        167         174
axil inputs                                31         32          32
out_tready                                 3          4           2
scan_en                                    0          0           6
SRAM inputs                                732        310         434
register to register, data                 195        195         202
register to register, scan inputs only     294        304         410
Total                                      2,375      2,025       2,352
=========================================  =========  ==========  ==========

c3's final stage counted 1,661 hold buffers, none on SRAM inputs, and was not counted by class.
c2 shows 732 on SRAM inputs where its final stage's walk back from the SRAM pins found 715,
because the count by class also takes buffers ahead of the logic that drives an SRAM pin.

Branch offsets
--------------

How far the latest register of each port branch stands ahead of the core_clk register mean, in ps,
on the final stage's report. The clock tree check allows 15 ps about each branch's offset (0 for
the fill entries, 26 at SS and 14 at FF for the fill handshake registers, 8 elsewhere) and 41.7 ps
for every port register.

==========================  ======================  ======================
Branch                      c2, SS / TT / FF        c4, SS / TT / FF
==========================  ======================  ======================
fill entries, 8 branches    -1.0 to 12.5 / -2.7 to  -13.3 to 11.4 / -13.5
                            6.5 / -3.2 to 4.8       to 4.8 / -13.5 to 3.2
fill handshake registers    36.9 / not set / 14.4   37.2 / not set / 14.7
kern beat gate              3.2 / -0.2 / -1.6       7.1 / 3.0 / 1.0
kern handshake registers    1.6 / 2.8 / 3.2         0.0 / 2.0 / 2.7
out head gate               11.2 / 7.1 / 4.9        9.2 / 5.5 / 3.5
out handshake registers     9.1 / 4.0 / 1.5         8.8 / 3.9 / 1.5
==========================  ======================  ======================

Both pass the check. In c4 the first fill entry branch stands 13.3 to 13.5 ps after the mean at
every corner, within 1.7 ps of the check's tolerance, after the ECO aimed it with a delay buffer.

Not checked here
----------------

c1 and c3 have no sign-off figures. Only c4 was built to GDS and signed off in full (run
``signoff14``).
