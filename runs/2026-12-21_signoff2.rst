Second whole sign-off
=====================

The second whole run was made on the layout with port buffers, shift hold repair, scan_out gates, slew
repair and the lower via stacks (see the first sign-off's record). The verdict was SIGNOFF FAIL with
24 checks passed. Every check of the layout passed: placement, routing, grid, power, IR drop, DRC, LVS,
slack, electrical, clocks and corners.

======================  ==================  ==================
Figure                  First run           Second run
======================  ==================  ==================
Setup WNS, func SS      +37.5 ps            +4.1 ps
Hold WNS, worst mode    -64.8 ps (shift)    +1.4 ps (shift FF)
Slew over the limit     9 pins              0
Ports with no buffer    110                 0
DRC markers judged      363 (M6.W.2)        0
Router violations       0                   0
Power                   not run             49.9 mW
IR drop                 not run             1.39% (9.7 mV)
Cell area               3,500 um2           3,646 um2
======================  ==================  ==================

Still failing:

- ``exceptions``: ``set_false_path -to [get_ports scan_out[*]]`` in the functional constraints now
  matches no path, since scan_en's case analysis already holds every gated scan_out at 0. The
  constraints are not the flow's, and their removal is requested.
- ``coverage``, ``mutants`` and ``goals`` are the bench's, as in the first run, and ``record`` needs a run
  with ``--record``.

The scan shift check failed on every chain at its netlist trace ("after 261 flops the chain reaches 0 scan
inputs or ends"), because it follows buffers and inverters only and stops at the new scan_out gate. Its
simulation shifted each pattern out after exactly the listed number of flops. The check is the
verification engineer's, and a change to follow the gate is requested. check-macro-power passed (banks
4.53 to 4.57 mW, queue macros 3.04 and 3.07 mW).

Two faults of the flow showed in the figures. Setup at SS kept only 4.1 ps (fill_tvalid to the skid
write pointer, behind its new port buffer), and the bank SRAMs were clocked 48 to 115 ps ahead of their
channel registers on extracted wires, against about 50 ps planned, since the clock tree stage's
estimates overstate the long SRAM clock wires. The ECO now keeps 10 ps of setup margin and hangs the SRAM
clocks again on extracted wires (see the second ECO record).
