Hand-off read-back of release 2.1 and of a changed layout
=========================================================

The read-back of the release 2.1 views (final DEF c5892ec6, sign-off ``signoff10``) failed on two
shift setup ends at SS, u_output_packer.spare_read[0] and [1], which moved 5.01 ps against the 5 ps
budget although every net of the hand-off SPEF equals the sign-off's (run ``handoff5``). This run
traces where the two timings part, fixes the cause and reads the views back again, then reads back
the views of the release 2.2 layout and of a metal-only trial. Every run used 4 threads.

Trace
-----

The views were built again from a read-only link to the release layout (``make handoff
HANDOFF_LAYOUT=build/release21``). The end at spare_read[0] was reported with ``report_checks
-format full_clock_expanded -fields {slew cap input_pins} -digits 3`` twice: in the layout tool's
session of the read-back on the hand-off netlist and SPEF, and in OpenROAD on the sign-off's
database, SPEF and libraries with the shift constraints. The second gave 3080.978 ps, the sign-off's
figure to the last digit, so it stands for the sign-off's timing. Both sessions were written for
this trace and are not kept.

The two timings part twice. The first is the launch clock of the port budget. The shift SDC counts
the input delay of out_tready from the clock arrival at a register near core_clk's mean, which the
sign-off's ``at_mean_arrival`` picks in each tool. The layout tool took another register, which the clock
reaches 1.77 ps sooner::

   read-back  331.439 ^ u_horizontal_filter.group_sum[0][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   sign-off   333.204 ^ u_fill_port.entry_0[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

This moves most ends that start at a port of core_clk by about 1.8 ps, one way at SS and the other
at FF, as ``handoff5`` showed at the ports. The second is the first arc of the
data path whose slew differs, the output of the NOR2 _23048_ (cap, slew, delay, time in fF and ps)::

   read-back  1.436   29.733   27.849 2051.216 ^ _23048_/Y (NOR2x1_ASAP7_75t_R)
              1.873   35.455   37.287 2088.548 ^ _23049_/Y (AO21x1_ASAP7_75t_R)
   sign-off   1.436   40.288   27.843 2052.958 ^ _23048_/Y (NOR2x1_ASAP7_75t_R)
              1.873   35.433   40.445 2093.448 ^ _23049_/Y (AO21x1_ASAP7_75t_R)

The delay of the NOR2 is the same in both, but its output slew is 10.6 ps apart, and the AO21 that
it drives is 3.16 ps slower in the sign-off. Every other arc of the path agrees within 0.1 ps, once
a port's driving cell and wire are taken together. The NOR2's other input B is held at a constant in
shift mode: scan_mode is 1, and an inverter, a buffer, an AO21 and four more inverters and buffers
carry the constant to B. Neither timer times an arrival on that net, but the slews on it differ:

==========================  ==========================  =====================
Pin                         Read-back (layout tool)     Sign-off (OpenROAD)
==========================  ==========================  =====================
_22868_/Y (INVx3), driver   0 ps                        73.2 ps rise
_23048_/B                   24.1 ps                     78.6 ps rise, 65.6 fall
_23048_/Y                   29.7 ps rise                40.3 ps rise
==========================  ==========================  =====================

The layout tool gives a net held constant no slew at its driver, and its pins see only what the
wire adds. The sign-off's timer computes the slew of every arc, the constant ones included, and
gives the gate's output the worst, here that of B's arc. Together the two parts make 5.01 ps: 1.77 ps
of launch clock, 3.16 ps at the AO21, and the rest in small slews downstream and the setup time.
Both are differences between the two timers and the two versions of ``at_mean_arrival``, not in
the wires or the netlist.

Fix
---

The read-back now times the block on the hand-off SPEF with OpenROAD's timer, the sign-off's, and
reads the constraints as they stand (``HANDOFF_TIMER_RUN`` in ``mk/handoff.mk``, commit 68003c3).
This takes away both causes. The workaround that set each referenced output delay again from its
reference pin's arrival, which only the layout tool needed, is gone. The first try crashed OpenROAD
(signal 11) in both func sessions while it read the worst path's ends, because asking for the worst
slack had freed the paths found before it. The session now asks for the worst slack first. The
timing models and the netlist are still read back in the layout tool, which also writes them.

The 5 ps budget is unchanged, since the cause was not an irreducible difference. It stays under
the 8 ps hold uncertainty of both modes.

Release 2.1
-----------

``make handoff-check HANDOFF_LAYOUT=build/release21
HANDOFF_SIGNOFF=/var/cache/frc_build/signoff/frc_sampler`` passed (layout, timing and SPEF, and
every self-test)::

   handoff spef: shift  SS     setup   14315        0        0     0.00     0.00       5.0  pass
   HANDOFF SPEF PASS

========================================  =====================  ========
End checks against the sign-off (97,962)  Before (``handoff5``)  After
========================================  =====================  ========
spare_read[0]/D, shift setup at SS        +5.01 ps               0.000 ps
spare_read[1]/D, shift setup at SS        +5.01 ps               0.000 ps
Ends from ports, func setup at SS (835)   -0.10 to +1.95 ps      0.000 ps
Every end, every mode, corner and check   -2.18 to +5.01 ps      0.000 ps
Worst slack of each mode and corner       within 1.83 ps         0.00 ps
Ends beyond 5 ps                          2                      0
========================================  =====================  ========

The nets of both corners equal the sign-off's (26,431, no value apart). The models meet the block
within 1.23 ps at SS and 0.46 ps at FF in both modes (tolerance 2 ps), and the netlist links with
22,744 instances and the 16 chains of the flow's listing.

The SPEF self-test failed each bad input, among them:

=======================================================  =============================================
Bad input                                                Ends beyond 5 ps (worst)
=======================================================  =============================================
Every capacitance of the SS SPEF 1.5 times               34,275 at SS (-193.78 ps)
Capacitance of clknet_1_0__f_core_clk 1.32 times (SS)    400 at SS (-9.87 ps)
FF SPEF cut off halfway                                  no read-back at FF
=======================================================  =============================================

Each also failed the net by net comparison. The altered and missing figures and rows of the
sign-off's report failed as before. The timing models' budget did not change, so no doctored model
was added, and the models' self-test failed its five bad views and the bad chain listing as before.

A changed layout
----------------

The hand-off targets now take the folder of another layout. ``HANDOFF_LAYOUT=build/eco2/layout``
writes the views into ``build/handoff_eco2/`` and reads them back against the sign-off in
``build/signoff/frc_sampler_eco2/``, which ``make signoff`` writes for release 2.2. Any other folder
gives its own name in the same way.

Release 2.2 was built for this run from the read-only link to the release layout, whose final DEF
is c5892ec6: ``make eco2-layout METAL_BASE=build/release21`` applied ``eco/eco2.metal`` and gave
final DEF af9faee4. Its sign-off ran the parasitics and slack checks alone (``signoff run
signoff/frc_sampler_eco2.toml -D eco_build=build/eco2 -D flow_build=build/release21 --only
parasitics,slack``), on the patched copy's design and synthesis, and both passed with setup
+16.9 ps and hold +2.3 ps. ``make handoff handoff-check HANDOFF_LAYOUT=build/eco2/layout
METAL_BASE=build/release21`` then passed, and every self-test failed each of its bad inputs:

=========================================  ===========================================================
Check                                      Release 2.2 (DEF af9faee4)
=========================================  ===========================================================
LEF                                        the same file as that of release 2.1, equal to release
                                           1.1's reference in outline and in all 641 signal and
                                           2 supply pins
SPEF against the sign-off                  26,448 nets at both corners, none apart
Ends against the sign-off                  98,022 end checks, 0.000 ps apart, worst setup at SS
                                           +16.91 ps (func), worst hold at FF +2.25 ps
Models against the block                   within 1.23 ps at SS and 0.46 ps at FF
Netlist                                    22,744 instances, 16 chains equal to the layout's listing
=========================================  ===========================================================

The metal-only trial on the release layout (``/var/cache/frc_build/k4_trial``, DEF 830f4051, linked
read-only as ``build/k4_trial``) was read back in the same way, with its own sign-off of parasitics
and slack (setup +17.0 ps, hold +2.3 ps). It passed too: the same LEF, 26,434 nets none apart, and
97,978 end checks 0.000 ps apart.

Note that the SPEF check read sign-offs whose verdict is PARTIAL, because it takes only the report's
inputs, figures, timing tables and parasitics.

Not run
-------

* The full sign-off of release 2.2 and of the trial. Both read-backs stand on sign-offs of their
  parasitics and slack alone, in this run's own folders.
* The integration figures were not written again.
