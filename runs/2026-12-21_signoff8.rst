Sign-off of the 1.0 layout rebuilt in a new build folder
========================================================

The 1.0 layout was built again from an empty build folder with ``make signoff`` at commit ce743d3,
whose RTL, constraints and layout scripts equal release 1.0's (the Makefile held uncommitted rules
for the 1.1 change that the 1.0 targets do not read). Synthesis gave the same netlist (sha256
8574fe69...) and the layout the same DEF (sha256 59131ce7...) and GDS as release 1.0, in 1 min 31 s
to GDS. The run gave SIGNOFF PASS with 29 checks, lock included, and every own check passed, the
floorplan check with 24 of 24 items and each check's bad inputs failing as they should::

    PASS  rtl          7 of 7 items passed, 675 s
            note: not a full proof: 399 of 14450 compare points rest on 20000 random cycles (u_address_unit.request_address[0], u_address_unit.request_address[10], u_address_unit.request_address[11] and 396 more)
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frc_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff7's to the last digit (setup +18.985 ps at SS, hold +5.775 ps at FF,
die 50,827 um2, 49.185 mW, 18,471 synthesized cells). The one difference is the rtl check's note,
which rests 399 compare points on random cycles where signoff7's rested 398, on the same netlist
and layout. The check's proof leaves a slightly different set of points undecided from one run to
the next, so that count is given with the run that made it.

The wall time of the sign-off run was about 18 minutes with 8 jobs.
