Fifth whole sign-off
====================

The fifth whole run was made with ``make signoff SIGNOFF_FLAGS=--record`` on the layout whose ECO lifts
the case analysis on scan_en and scan_mode for its slew repair (see the fourth run's record). The
make target rebuilt the ECO and GDS stages, ran the sign-off in 19 minutes with 8 jobs, and then the
project's own checks. The verdict was SIGNOFF PASS with 28 checks passed, and every own check passed:
four-state reset on RTL and netlist, scan shift through all 16 chains, SLVT share, clock tree, macro power
and the self-tests. runs/signoff.csv holds this run's figures.

============================  ====================================
Figure                        Sign-off
============================  ====================================
Setup WNS, func               +11.4 ps SS, +109.2 ps TT, +159.8 ps FF
Hold WNS, func                +19.8 ps SS, +11.7 ps TT, +2.4 ps FF
Hold WNS, shift               +2.1 ps FF
Setup WNS, shift              +3,044 ps SS
Clock insertion at SS         core_clk 343 ps, cfg_clk 336 ps
Clock skew, port skew         34.3 ps, 23.8 ps
Clock slew at registers       28.4 ps
Placed cells                  23,330 (synthesis 18,054)
Cell area, utilization        3,544 um2, 43.2%
Power                         49.7 mW (macros 33.4, clock 2.5, leakage 1.06)
IR drop                       VDD 0.71% (5.0 mV), VSS 1.61% (11.3 mV)
Wire                          264 mm, 240,156 vias
Router violations, DRC        0, 0 (36,224 stock markers not judged)
============================  ====================================

The sign-off's DRC read 114 of the die's 570 windows of 10 um. A second DRC run with ``--seed 2`` read
another draw of 114 windows and found no judged marker either (35,745 stock markers). The hold margin at FF (2.1 ps in shift,
2.4 ps in func) is the flow's 5 ps less the difference between its extraction and the sign-off's.
