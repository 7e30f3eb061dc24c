Sign-off of the standard part with the mended kernel port
=========================================================

The standard part's layout of the sources of commit b192f2a, the kernel port's mend of run
``kernel_hold`` with the closing stage of run ``close1`` and the clock tree of run ``tree51``, was
built from synthesis in the main build folder and signed off with the record renewed::

    make gds NUM_THREADS=4 LONG_THREADS=8
    make signoff-part PART=standard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

Final DEF 0e4ae4bf. The part's own checks ran after the sign-off inside ``make signoff-part``.

Verdict
-------

::

    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make: sign-off passed for frc_sampler

Every check passed, the functional ones with bench 16 of 16, lines 100% (849 of 849), branches
99.3% (298 of 300) and mutants 30 of 30 and 20 of 20. The record renewed the part's 15 rows of
runs/signoff.csv, and every own check passed.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +0.1        +10.0
func   TT      +60.6       +3.8
func   FF      +91.0       +0.9
shift  SS      +1,238.9    +29.9
shift  TT      +1,312.2    +19.2
shift  FF      +1,352.4    +7.8
=====  ======  ==========  ======

The worst setup end at SS is fill_tvalid to u_fill_port.valid[1] (+0.1 ps). The worst hold end
at FF is fill_tlast to u_fill_port.ready (+0.9 ps).

Other figures: 20,794 synthesized and 25,920 placed cells, 4,601 registers, 4,042.7 um2 of
cells, 49.3% utilization, die 50,826.7 um2, 1,770 hold buffers, IR drop 1.78% (12.49 mV),
57.66 mW in the sign-off's power, 0 router violations and 0 judged DRC markers (105 of the die's 522 windows
sampled).

Own checks
----------

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
four-state reset       pass, on the RTL and the final netlist
scan shift             pass, 16 chains
SLVT                   15.3% of 25,656 cells (at most 28%)
clock tree             pass: skew outside the port branches 31.7 / 25.6 / 21.9 ps at SS / TT / FF
                       (at most 47), mean insertion 312.7 ps at SS (at most 330), every branch
                       within 15 ps of its offset, SRAM advances 38.9 to 48.0 ps (50 +- 20)
SRAM gates             every gate 1.74 to 2.38 um from its clock pin (at most 3)
spares                 pass, worst distance 36.5 um (at most 40)
power run              pass; workload 38.285 mW, idle 3.078 mW
macro power            pass
self-tests             pass
=====================  ==========================================================================
