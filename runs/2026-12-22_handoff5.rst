Hand-off views of release 2.1
=============================

``make handoff handoff-check integration-figures`` built and read back the views of the release 2.1
layout (final DEF c5892ec6) against its sign-off (``signoff10``), with 4 threads.

Views and layout
----------------

The SPEF of both corners, the timing models of both modes at SS and FF (each corner in a session of
its own), the LEF, the netlist and the GDS were written. The LEF read back equal to release 1.1's pin
by pin (tests/handoff/frc_sampler_1.1.lef, which release 2.0 equals): the outline (283.932 by
179.010 um), 641 signal pins on M4 and M5 and the two supply pins with 52 shapes on M9. The GDS
holds the eight macros at the DEF's places and orientations, which are release 2.0's. Each model
matches the block on the hand-off SPEF within the 2 ps allowed: the worst difference is 1.23 ps at
SS and 0.46 ps at FF in both modes (2,272 func and 2,476 shift arcs a corner). The netlist links with
22,744 instances, equal to the final DEF's logic components, and its 16 chains equal the flow's
listing.

SPEF against the sign-off
-------------------------

Every one of the 26,431 nets equals the sign-off's extraction at both corners. Of the end checks,
all pass but one group::

    handoff spef: shift  SS     setup   14315        0        0    -1.83     5.01       5.0  FAIL (2 ends beyond the tolerance)
    handoff spef: shift SS setup: u_output_packer.spare_read[0]$_DFFE_PP_/D moves 5.01 ps (3085.99 against 3080.98)
    handoff spef: shift SS setup: u_output_packer.spare_read[1]$_DFFE_PP_/D moves 5.01 ps (3085.79 against 3080.78)
    HANDOFF SPEF FAIL

The wires are equal, so the 5.01 ps are the two timers' arithmetic on a path of 3.08 ns of slack in
the 5 ns shift period. The read-back holds every end to a fixed 5 ps, which was set for the ends near
the hold margin and does not grow with the length of a path. The worst slacks of every mode and
corner lie within 1.83 ps of the sign-off's. The check stays as it is, so ``make handoff-check``
fails on this layout, and the miss is listed. The next change to the read-back could scale the
budget of a setup end with its arrival time, derived from the ends of releases 2.0 and 2.1.

The integration figures were then written from the same inputs (``make integration-figures``),
including the new table of the spare islands.
