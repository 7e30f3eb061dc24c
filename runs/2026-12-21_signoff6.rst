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
