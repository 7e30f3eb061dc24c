Sign-off of the compact part
============================

The compact part's layout of commit af5964d (attempt c4 of ``compact_attempts``) was built from
the committed sources in the compact build folder and signed off with the record renewed::

    make gds PART=compact NUM_THREADS=4 LONG_THREADS=8
    make signoff PART=compact SIGNOFF_FLAGS=--record NUM_THREADS=4 LONG_THREADS=8 SIGNOFF_JOBS=6

Final DEF 071a731c, the same as attempt c4's. Its own checks ran after the sign-off
(``make checks check-macro-power PART=compact``, inside ``make signoff``).

Verdict
-------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       10 of 10 items passed
    SIGNOFF PASS frc_sampler_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make: sign-off passed for frc_sampler_compact

Every check passed: lock, design, bench (16 of 16), coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
electrical (13 of 13), slack, clocks, sdc, constrained, exceptions, goals (die 44,617 um2 against
at most 44,700) and faults. The record wrote the part's first 15 rows to runs/signoff.csv.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +0.7        +20.9
func   TT      +62.2       +8.3
func   FF      +92.3       +2.0
shift  SS      +1,200.3    +16.5
shift  TT      +1,291.7    +15.7
shift  FF      +1,339.6    +8.3
=====  ======  ==========  ======

The worst setup ends at SS are fill inputs into their entries: fill_tdata[2] to entry_0 and
entry_1 (+0.7 and +0.8 ps), then fill_tdata[0] (+2.4 ps). The worst hold ends at FF are fill
inputs too: fill_tdata[236] to entry_1 (+2.0 ps) and fill_tdata[235] (+2.7 ps).

Other figures: 20,338 synthesized and 25,704 placed cells, 4,581 registers, 4,002.4 um2 of
cells, 56.2% utilization, die 44,617.1 um2, mean register insertion of core_clk at SS 293.2 ps
by the sign-off's measure (cfg_clk 290.8 ps), port skew 32.6 ps, largest clock slew 51.3 ps, IR
drop 1.77% (12.41 mV) with the macros at 5.08 and 1.69 mW, 57.48 mW in the sign-off's power
(35.80 mW of it the macros with their adders), 0 router violations and 0 judged DRC markers.

Own checks
----------

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
four-state reset       pass, on the RTL and the final netlist
scan shift             pass, 16 chains
SLVT                   15.8% of 25,488 cells (at most 28%)
clock tree             pass: skew outside the port branches 27.8 / 24.7 / 23.5 ps at SS / TT / FF
                       (at most 47), mean insertion 316.9 ps at SS (at most 330), every branch
                       within 15 ps of its offset, SRAM advances 36.9 to 51.7 ps (50 +- 20)
SRAM gates             every gate 1.76 to 1.83 um from its clock pin (at most 3)
floorplan              28 passed, 0 failed: core 279.612 x 152.820 um, die 44,617 um2 (at most
                       44,700); utilization 54.5% printed as a note, not a target of this part
spares                 pass, worst distance 37.0 um (at most 40), 18 islands
gated share            94.9% of flops behind a clock gate
power run              pass; workload 38.100 mW, idle 3.553 mW (release 3.1: 38.572 and 3.917)
macro power            pass, every macro above its specified power
self-tests             pass, hold classes 11 of 11 and settings 36 of 36 among them
=====================  ==========================================================================

Hold buffers by class
---------------------

``make hold-classes PART=compact`` on the final layout, beside release 3.1's (run ``holds31``):

=========================================  ==========  ==========
Class                                      3.1         Compact
=========================================  ==========  ==========
fill inputs                                1,092       1,013
kern inputs                                174         167
axil inputs                                32          32
out_tready                                 2           4
scan_en                                    6           0
SRAM inputs                                434         310
register to register, data                 202         195
register to register, scan inputs only     410         304
Total                                      2,352       2,025
=========================================  ==========  ==========

Of the 195 register-to-register data buffers, 186 stand between the fill entries and the tile
loader, whose fill_gates branches are aimed at the register mean while the tile loader's
registers stand 5.4 ps after it on average at FF, and 110 of their worst paths start on a port
branch. The other data buffers and the scan-input ones follow plain skew of a few ps, and 7 at FF
follow the delay levels above early leaves. No register-to-register buffer follows an SRAM tap.
On SRAM inputs, A0 takes 55, B0 34, A1 and B1 16 each, A2 50, B2 134 and Q0 5.

RTL check's compare points
--------------------------

``make rtl-points PART=compact``: 199 of 15,970 compare points rest on random cycles, all of
them register next states (u_blender.rounded 22, u_blender.weighted_a 32,
u_horizontal_filter.filtered_value 23, u_horizontal_filter.product 42,
u_vertical_filter.column_sums 80), against 212 on release 3.1 (run ``rtl_points``).

Not checked here
----------------

DRC ran on the sign-off's sampled windows, as for the standard part. The SRAM figures rest on the
kit's typical-only models.
