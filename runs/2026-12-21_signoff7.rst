Sign-off of the 47% outline with the gated datapath
===================================================

The block was laid out again with the bank pairs 1 and 2 back to back, the datapath clock gating,
the ECO's shift-mode hold repair and 10 ps hold margins, the SRAM taps kept at their best pass, and
both resets held by case analysis in shift mode. Two whole runs of ``make signoff`` were made.

The first, in the working build at commit e4b17bc, gave SIGNOFF PASS with 28 checks, but its static
drop on VDD was 2.69%, against 0.71% on the first outline::

    drop/VDD 2.6879 % (at most 3), 18.8 mV at g_bank_pair[2].u_bank_pair.shifted_rows[81]$_DFF_P_ (206.523, 81.81)

Every node under 0.685 V lay on one rail, y = 81.81 um, from x = 181 to 220 um, which is the top
VDD rail of the cells under the abutted macros B1 and A2. The M5 core straps stopped at the grid's
1 um halo around each macro, at y = 81.29 um, so that rail had no strap over the 66.5 um between
the channels of pairs 1 and 2 and was fed only along M1 and M2 from the channels. Under the first
outline each macro stood alone and the unfed span was half as long. With a halo of 0.5 um the straps
reach the rail (commit 189ab86), and the drop fell to 0.82%.

The second run, recorded here, was ``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree of
commit e4b17bc with that halo setting (the flow of commit 189ab86), with an empty build folder. Its
figures are in runs/signoff.csv. The worktree stood outside the project's parent folder, so the
lock check had nothing to compare (N/A), and the working build's run of the same lock passed::

    PASS  slack        36 of 36 items passed, 148 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 824 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cycles_per_pixel=2 bench_latency_cycles=23 synth_cells=18471 die_area_um2=50827 core_area_um2=48845 cell_area_um2=3490.1 wire_length_um=2.6203e+05 power_mw=49.185 period_ns=0.941 setup_slack_ns=0.018985 hold_slack_ns=0.005775 timed_endpoints=20367 exceptions=12 excepted_endpoints=46 max_delays_ns=0.941
    SIGNOFF PASS frc_sampler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs all passed, the floorplan check with 24 of 24
items. The sign-off's rtl check notes that 398 of 14,450 compare points rest on 20,000 random cycles
instead of a proof (address unit request registers among them, behind the new gates). The
project's own equivalence job proves the placed netlist in CI.

=============================  ========================  ========================
Figure                         First outline (signoff6)  47% outline (this run)
=============================  ========================  ========================
Die                            299.862 x 189.0 um        283.932 x 179.010 um
Die area (goal 51,000 um2)     56,674 um2                50,827 um2
Utilization, floorplan         42.0%                     47.0%
Synthesis cells                18,054                    18,471
Placed cells                   23,330                    22,729
Hold buffers                   2,197                     1,410
Setup WNS, func SS / TT / FF   +11.4 / +109.2 / +159.8   +19.0 / +112.1 / +160.1 ps
Hold WNS, func SS / TT / FF    +19.8 / +11.7 / +2.4      +29.2 / +17.2 / +5.8 ps
Hold WNS, shift FF             +2.1 ps                   +5.8 ps
Excepted endpoints             784                       46
SRAM clock advance             18.9 to 70.2 ps           44.0 to 59.2 ps
IR drop VDD / VSS              0.71% / 1.61%             0.82% / 0.65%
SLVT share                     12.1%                     13.2%
Flops behind a clock gate      56.8%                     94.4%
Power, workload (sign-off)     49.7 mW                   49.2 mW
Power, idle window (flow)      28.69 mW                  25.95 mW
=============================  ========================  ========================

The shift-mode figures equal the functional ones at SS, TT and FF because the worst hold path is
the same register-to-register path in both modes. The gated share comes from
``make gated-share`` on each final netlist and the idle power from ``make idle-power`` (256 idle
core_clk cycles after reset and a FRAME_SIZE write, typical corner, extracted wires). In the idle
window the clock power falls from 2.28 to 1.14 mW and the sequential power from 2.47 to 0.86 mW,
and the SRAM models charge 23.9 mW to their running clocks in both, so the logic's own share falls
from 4.79 to 2.05 mW. The SRAM figures rest on the kit's abstract macro models and are estimates.
