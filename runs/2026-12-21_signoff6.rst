Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit e86d23a with an empty build
folder, to show that every result is rebuilt from committed files. The first try stopped at the first
global route::

    Error: route.tcl, 36 couldn't open "build/flow/reports/congestion_first.rpt": no such file or directory

The router writes its congestion report only when some gcell edge is over capacity. In the working build
an old report from an earlier run had stood in its place, so the stage had read a stale file. The stage
now deletes the report before each global route and counts no overflow when none is written (commit
e86d23a).

The second try ran every stage and the whole sign-off in about 21 minutes and gave SIGNOFF PASS with 28
checks passed. The own checks that ``make signoff`` runs all passed. Its figures equal those of the fifth
run to the last digit (runs/signoff.csv is unchanged), and the final layout has the same 2,197 hold
buffers, so the flow repeats exactly at its pinned thread counts.

The sign-off's summary lines of that run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  crossings    3 of 3 items passed, 213 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 417 s
    PASS  exceptions   3 of 3 items passed, 417 s
    PASS  sdc          21 of 21 items passed, 418 s
    PASS  power        4 of 4 items passed, 479 s
    PASS  macros       11 of 11 items passed, 484 s
    PASS  routing      6 of 6 items passed, 488 s
    PASS  rtl          7 of 7 items passed, 659 s
    PASS  bench        15 of 15 items passed, 665 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  gatesim      22 of 22 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc_sampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  =====================  =====================
Figure                  Fifth run              Clean checkout
======================  =====================  =====================
Verdict                 SIGNOFF PASS           SIGNOFF PASS
Setup WNS, func SS      +11.4 ps               +11.4 ps
Hold WNS, worst         +2.1 ps (shift FF)     +2.1 ps (shift FF)
Cell area               3,544 um2              3,544 um2
Power                   49.7 mW                49.7 mW
Hold buffers            2,197                  2,197
======================  =====================  =====================

The floorplan check was not part of ``make signoff`` then. It now is, and it reports the starting
utilization as open (42.0% against 47%), as listed in signoff/pending.
