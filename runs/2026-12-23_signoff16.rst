Sign-off of the compact part with the frame-start rule
======================================================

The compact part's layout of the sources of commit 5407370, the ports' frame-start rule of run
``reset_distance``, was built from synthesis in the compact build folder and signed off with the
record renewed::

    make gds PART=compact NUM_THREADS=4 LONG_THREADS=8
    make signoff-part PART=compact SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

Final DEF 0e28bfdf. The part's own checks ran after the sign-off inside ``make signoff-part``.

Verdict
-------

::

    SIGNOFF PASS frc_sampler_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, goals among them (die 44,617 um2 against at most 44,700). The record renewed
the part's 15 rows of runs/signoff.csv. Of the own checks only the power run failed, on the idle
bench that still took readies high as idle. With that bench mended (commit 5fada25) ``make
power-run PART=compact`` passed on the same layout.

=====  ======  ==========  ======
Mode   Corner  Setup, ps   Hold
=====  ======  ==========  ======
func   SS      +1.3        +15.0
func   TT      +58.7       +4.9
func   FF      +87.4       +1.7
shift  SS      +1,232.6    +30.4
shift  TT      +1,309.1    +18.9
shift  FF      +1,351.8    +8.4
=====  ======  ==========  ======

The worst setup end at SS is fill_tvalid to u_fill_port.write_pointer (+1.3 ps). The worst hold end
at FF is fill_tvalid to u_fill_port.ready (+1.7 ps).

Other figures: 20,583 synthesized and 26,052 placed cells, 4,601 registers, 4,042.6 um2 of
cells, 56.3% utilization, die 44,617.1 um2, 2,095 hold buffers, IR drop 2.26% (15.80 mV), 57.63
mW in the sign-off's power, 0 router violations and 0 judged DRC markers (93 of the die's 464
windows sampled).

Own checks
----------

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
four-state reset       pass, on the RTL and the final netlist
scan shift             pass, 16 chains
SLVT                   13.7% of 25,848 cells (at most 28%)
clock tree             pass: skew outside the port branches 31.6 / 22.0 / 21.9 ps at SS / TT / FF
                       (at most 47), mean insertion 323.3 ps at SS (at most 330), every branch
                       within 15 ps of its offset, SRAM advances 30.1 to 63.3 ps (50 +- 20)
SRAM gates             every gate 1.76 to 1.83 um from its clock pin (at most 3)
spares                 pass, worst distance 37.5 um (at most 40)
power run              pass after the idle bench's fix; workload 38.241 mW, idle 3.135 mW
macro power            pass
self-tests             pass
=====================  ==========================================================================

The IR drop rose from 1.77% to 2.26% of the 3% bound. The drop was not traced further.
