Sign-off of the compact part with the mended kernel port
========================================================

The compact part's layout of the sources of commit b192f2a, the kernel port's mend of run
``kernel_hold`` with the closing stage of run ``close1`` and the clock tree of run ``tree51``, was
built from synthesis in the compact build folder and signed off with the record renewed::

    make gds PART=compact NUM_THREADS=4 LONG_THREADS=8
    make signoff-part PART=compact SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

Final DEF bf639824. The part's own checks ran after the sign-off inside ``make signoff-part``.

Verdict
-------

::

    SIGNOFF PASS frc_sampler_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make: sign-off passed for frc_sampler_compact

Every check passed, the functional ones with bench 16 of 16, lines 100% (849 of 849), branches
99.3% (298 of 300) and mutants 30 of 30 and 20 of 20. The record renewed the part's 15 rows of
runs/signoff.csv, and every own check passed.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +9.2        +10.9
func   TT      +63.9       +6.6
func   FF      +89.1       +2.6
shift  SS      +1,243.5    +10.9
shift  TT      +1,314.9    +8.1
shift  FF      +1,355.4    +2.6
=====  ======  ==========  ======

The worst setup end at SS is fill_tdata[220] to u_fill_port.entry_1[220] (+9.2 ps). The worst
hold end at FF is u_output_packer.g_spare[1].entry[27] to u_output_packer.head[22] (+2.6 ps), in
func and in shift.

Other figures: 20,794 synthesized and 25,964 placed cells, 4,601 registers, 4,049.8 um2 of
cells, 56.3% utilization, die 44,617.1 um2, 1,979 hold buffers, IR drop 1.38% (9.63 mV),
57.76 mW in the sign-off's power, 0 router violations and 0 judged DRC markers (93 of the die's 464 windows
sampled).

Own checks
----------

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
four-state reset       pass, on the RTL and the final netlist
scan shift             pass, 16 chains
SLVT                   15.3% of 25,748 cells (at most 28%)
clock tree             pass: skew outside the port branches 36.0 / 25.6 / 23.2 ps at SS / TT / FF
                       (at most 47), mean insertion 317.2 ps at SS (at most 330), every branch
                       within 15 ps of its offset, SRAM advances 42.4 to 56.6 ps (50 +- 20)
SRAM gates             every gate 1.76 to 1.83 um from its clock pin (at most 3)
spares                 pass, worst distance 36.7 um (at most 40)
power run              pass; workload 38.373 mW, idle 3.187 mW
macro power            pass
self-tests             pass
=====================  ==========================================================================
