Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit a419d46 beside the
project's lock, with an empty build folder. It built every stage from synthesis to GDS and ran the
whole sign-off with the release bars, under which an open item fails, and then the project's own
checks. It took 20 min 54 s on 8 threads.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  bench        15 of 15 items passed, 490 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1077 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18471 die_area_um2=50827 core_area_um2=48845 cell_area_um2=3490.1 wire_length_um=2.6203e+05 power_mw=49.185 period_ns=0.941 setup_slack_ns=0.018985 hold_slack_ns=0.005775 timed_endpoints=20367 exceptions=12 excepted_endpoints=46 max_delays_ns=0.941
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true and no check left out. The record check found every figure within
its bar of runs/signoff.csv, which signoff7 wrote, and the figures above equal signoff7's to the
last digit, so the flow repeats exactly at its pinned thread counts. The own checks all passed:
the four-state reset check on the RTL and the final netlist, the scan shift of all 16 chains, the
SLVT share (13.2%), the clock trees and SRAM advances, the floorplan check (24 of 24), the macro
power, and the self-test of every check on its bad inputs.

In the same clone the hand-off views were built and read back afterwards (runs/2026-12-21_handoff1.rst).

=============================  ==================
Figure                         Release run
=============================  ==================
Die                            283.932 x 179.010 um (50,827 um2)
Setup WNS, func SS             +19.0 ps
Hold WNS, func and shift FF    +5.8 ps
IR drop VDD / VSS              0.82% / 0.65%
Power, workload                49.2 mW
Coverage, lines / branches     99.3% / 98.8%
Mutants, all / control         30 of 30 / 20 of 20
=============================  ==================

The deck's DRC ran on 105 of the die's 522 windows of 10 um. Two further draws on the same layout
(``signoff run ... --only drc --seed 2`` and ``--seed 3``) were clean as well. The draws may
overlap, so at most 315 of the 522 windows were read, and the rest of the die is unchecked by the
deck.
