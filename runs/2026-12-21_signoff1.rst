First whole sign-off
====================

The first layout that reached GDS went through ``make signoff``: synthesis to GDS in under a minute, then
the sign-off run (13 minutes on 8 jobs) and the project's own checks. The verdict was SIGNOFF FAIL with
19 checks passed. Placement, routing (0 router violations), LVS, grid, clocks, crossings and equivalence
passed. The failures fall into five classes.

Layout and timing, fixed in the flow:

- ``slack``: hold in scan shift missed by up to 65 ps on 15 paths from scan_in to the chain heads, which
  the flow never timed because it read the functional constraints only. Functional hold missed by
  0.014 ps on one path at FF.
- ``electrical``: 9 pins over the 320 ps slew limit behind cells that setup repair had added, and 110 ports
  that meet logic with no buffer between.
- ``drc``: 363 markers of M6.W.2 (vertical width of M6 over 640 nm) in the 114 windows that the deck read.
  Each is the M6 pad of a via stack from an M5 strap to a 1.6 um M8 strap.

Function, fixed in the flow:

- ``gatesim`` failed on the final netlist with ``[5] scan_out is fbfd``, because the bench requires
  scan_out to be 0 in every functional cycle, as in the RTL. ``power`` and ``ir`` could not run for the
  same reason.

Not the layout's (bench and run record): ``coverage`` (branches 86.8%, at least 90), ``mutants`` (80%
caught, at least 85), ``goals`` (the bench prints no bench_latency_cycles) and ``record`` (no row in
runs/signoff.csv yet).

Fixes that went into the next run:

- The clock tree stage repairs hold in scan shift too, in a second mode after the functional repair
  (61 buffers).
- Every port gets a BUFx4 (505 inputs and 99 outputs by the port buffering, scan_mode by hand), and the
  repairs fix slew with a 10% margin after the tree, on the global routes and in the ECO.
- The stacks from the M5 straps to the M8 mesh have at most 4 rows of cuts.
- Each scan_out is driven through an AND2 with scan_en, so that it is 0 in functional use.
- The ECO pads hold to 5 ps.

The own checks passed on this layout: four-state on RTL and netlist, scan shift on all 16 chains, SLVT
share 11.4%, clock tree (core_clk skew 27.4 ps, cfg_clk 10.3 ps from core_clk) and the self-tests.
check-macro-power could not run, since the sign-off wrote no power report.
