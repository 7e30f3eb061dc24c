Compare points of the RTL check on release 3.1
==============================================

The sign-off's rtl check compares the final netlist with the RTL point by point: outputs, each
register's next state, clock and reset, and the macro inputs. A point that its proof leaves
undecided rests on 64 random runs of 20,000 cycles, and the check still passes. This run lists
those points for the release 3.1 layout (run signoff13, final DEF fdf8fda6) against release 2.2's
(the sign-off output of run rebuild22b, final DEF af9faee4), and states what the project's own
equivalence proof covers of them.

Points on random cycles
-----------------------

``make rtl-points`` reads the report and ``rtl/points.txt`` of a sign-off output folder. Both
folders were read in place::

    make rtl-points BUILD=/var/cache/frc_build RTL_POINTS_FLAGS="--netlist /var/cache/frc_build/flow/final.v \
        --reference /var/cache/frc_build/release-2.2/src/build/signoff/frc_sampler_eco2"

The report of signoff13 gives::

    PASS  rtl          7 of 7 items passed, 584 s
            note: not a full proof: 212 of 15970 compare points rest on 20000 random cycles (u_blender.rounded[0], u_blender.rounded[10], u_blender.rounded[11] and 209 more)

and its random item reads "0 differences from the RTL in 64 random runs of 20000 cycles". Every
point on random cycles is a register's next state. Outputs, clocks, resets and macro inputs are
all proved:

==========  ==============  ==============  ==============  ==============
Kind        Release 2.2     Release 2.2     Release 3.1     Release 3.1
            points          on random       points          on random
==========  ==============  ==============  ==============  ==============
outputs     87              0               87              0
registers   4,088           401             4,589           212
clocks      4,080           0               4,581           0
resets      4,080           0               4,581           0
macros      2,132           0               2,132           0
all         14,467          401             15,970          212
==========  ==============  ==============  ==============  ==============

By register family, with the flops of each family in release 3.1's final netlist:

======================================  ===========  ===========  ================
Family                                  Release 2.2  Release 3.1  Flops in 3.1
======================================  ===========  ===========  ================
u_address_unit.request_address[*]       16           0            24
u_blender.rounded[*]                    22           22           22
u_blender.weighted_a[*]                 36           32           40
u_horizontal_filter.group_sum[*]        82           (gone)       0
u_horizontal_filter.product[*]          (new)        54           145
u_horizontal_filter.filtered_value[*]   0            24           32
u_vertical_filter.group_sum[*]          245          (gone)       0
u_vertical_filter.column_sums[*]        (new)        80           105
all                                     401          212
======================================  ===========  ===========  ================

Release 3.1 leaves 212 points to random cycles, about half of release 2.2's 401, out of 1,503
more points. Every family on random cycles holds products or sums of products of the filters and
the blender, which release 3.1 rebuilt as radix-4 products for 833 ps, and the sign-off's own
description names a restructured multiplier as the usual case for such points. Every bit of
``u_blender.rounded`` rests on random cycles in both releases, and the address unit's request
registers of release 2.2 are proved in release 3.1. The release notes of release
2.2 list its 401 of 14,467. Those of release 3.1 do not list the 212. The count can move by one
between runs on the same netlist (run signoff8).

What the project's equivalence proves
-------------------------------------

``make equiv`` runs two jobs of the equivalence tool. The first compares the RTL, as the reference
that synthesis writes from it, with the synthesized netlist. The second compares the synthesized
netlist with the flow's netlist, which is the placed netlist ``build/flow/placed.v`` in the target
and in CI. Both were run on release 3.1's netlists, once as the target stands and once with the
final netlist of signoff13 in place of the placed one::

    make synth NUM_THREADS=4
    make equiv NUM_THREADS=4 EQUIV_NETLIST=/var/cache/frc_build/flow/placed.v
    make equiv NUM_THREADS=4 EQUIV_NETLIST=/var/cache/frc_build/flow/final.v EQUIV_DIR=build/equiv_final

The synthesized netlist came out equal to the sign-off's (sha256 ba3ac63a). Every job ended with
a checked proof, in about 10 s for each target:

============================  ===========================  ============  ================
Job                           Claim                        Points        Result
============================  ===========================  ============  ================
RTL, synthesized netlist      outputs, registers free      2,402         proved
Synthesized, placed netlist   register by register         11,564        proved
Synthesized, final netlist    register by register         11,564        proved
============================  ===========================  ============  ================

The first job's pass line names what it claims: the synthesized netlist replaces the RTL, with the
registers free rather than paired one to one, scan_en held at 0, the RTL taken to power up in
whatever state serves, no search for glitches on clocks and resets, and the eight macros compared
at their pins. The pass lines of both jobs are quoted in the tools' notes (Equivalence).

Its 2,402 points are the 87 outputs, the 2,132 macro inputs and 183 sequential inputs. The
registers are not paired, so the job proves that ``u_blender.rounded`` and the other families act
on the outputs and the macros exactly as the RTL does, for every input sequence with scan_en at 0.
It does not prove that each such flop holds the value of the RTL register of its name.

The second job pairs by name all 4,642 stores of the synthesized netlist (4,581 flops, these
families included, and 61 clock gates), and proves their inputs. The placed and final netlists hold
38 more flops, the spares, which nothing reads. The job drops the 5,405 tap cells of the placed
netlist and the 100,798 fill, decap and tap cells of the final one. The sign-off's own equiv check
proves the same pair, 4,589 of 4,589 registers.

Together, the final netlist's flops of these families equal the synthesized netlist's by a
register-by-register proof, and the synthesized netlist equals the RTL at every output and macro
input by a full proof. So every function of the 212 points that reaches a port or a macro is
proved.

Not checked
-----------

- No full proof pairs the 212 flops with the RTL registers of their names. A reading of these flops
  through the scan chains is therefore matched to the RTL only on the sign-off's random cycles.
- The project's reference comes from the synthesis tool's own reading of the RTL. The sign-off
  reads the RTL with a front end of its own, and for these 212 points that reading is compared on
  random cycles only.
- Both jobs hold scan_en at 0, take scan_out off, and run with the clock rule off, so scan mode,
  glitches and crossings between the clocks are not covered. Every x of the RTL is free.
- CI proves the placed netlist. The final netlist was proved in this run and by the sign-off's
  equiv check, not by CI.
- A figure of 760 points on random cycles was not found. Release 3.1's sign-off output gives 212.
  The sign-off output of run release7 was not read.
