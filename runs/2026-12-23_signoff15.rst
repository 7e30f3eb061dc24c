Sign-off of the standard part with the frame-start rule
=======================================================

The standard part's layout of the sources of commit 5407370, the ports' frame-start rule of run
``reset_distance``, was built from synthesis in the main build folder and signed off with the
record renewed::

    make gds NUM_THREADS=4 LONG_THREADS=8
    make signoff-part PART=standard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

Final DEF be6d9887. The part's own checks ran after the sign-off inside ``make signoff-part``.

Verdict
-------

::

    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, the functional ones with bench 16 of 16, lines 99.4%, branches 99.0% and
mutants 30 of 30 and 20 of 20. The record renewed the part's 15 rows of runs/signoff.csv. Of the
own checks only the power run failed: its idle bench still took readies high as idle. With that
bench mended (commit 5fada25) ``make power-run`` passed on the same layout.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +10.2       +8.0
func   TT      +64.3       +2.0
func   FF      +91.5       +2.9
shift  SS      +1,205.4    +26.4
shift  TT      +1,295.1    +17.5
shift  FF      +1,344.5    +7.9
=====  ======  ==========  ======

The worst setup end at SS is fill_tdata[221] to u_fill_port.entry_0[221]. The worst hold end is
fill_tvalid to u_fill_port.ready at TT (+2.0 ps), and at FF fill_tdata[234] to entry_1 (+2.9 ps).

Other figures: 20,583 synthesized and 25,834 placed cells, 4,601 registers, 4,026.1 um2 of
cells, 49.2% utilization, die 50,826.7 um2, 1,823 hold buffers, IR drop 1.58% (11.05 mV), 57.72
mW in the sign-off's power, 0 router violations and 0 judged DRC markers (105 of the die's 522
windows sampled).

Own checks
----------

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
four-state reset       pass, on the RTL and the final netlist
scan shift             pass, 16 chains
SLVT                   16.9% of 25,582 cells (at most 28%)
clock tree             pass: skew outside the port branches 36.0 / 26.9 / 22.9 ps at SS / TT / FF
                       (at most 47), mean insertion 328.8 ps at SS (at most 330), every branch
                       within 15 ps of its offset, SRAM advances 46.9 to 62.2 ps (50 +- 20)
SRAM gates             every gate 1.75 to 1.97 um from its clock pin (at most 3)
spares                 pass, worst distance 36.5 um (at most 40)
power run              pass after the idle bench's fix; workload 38.333 mW, idle 3.332 mW
macro power            pass
self-tests             pass
=====================  ==========================================================================

The mean insertion of 328.8 ps lies 1.2 ps inside its bound of 330 ps, against 320.9 ps in
release 4.1.
